// Configuration and status crossings

module cfg_cdc
  import assabet_pkg::*;
(
  // ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  cfg_t        shadow,
  input  logic        commit_write,
  input  logic        bist_start_write,
  output logic        status_commit_ready,
  output logic        status_core_ready,
  output logic        status_frame_active,
  output logic        status_bist_running,
  output logic        status_bist_done,
  output logic        status_bist_fail,
  output logic [19:0] status_bist_fail_map,
  output logic        status_commit_refused,
  output logic        status_bist_refused,
  output logic        status_line_error,
  output logic        status_frame_error,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  output cfg_t [1:0]  cfg,
  output logic        live_bank,
  output logic        bank_pending,
  output logic        accept_enable,
  output logic        frames_in_flight,
  input  logic        frame_start,
  input  logic        frame_bank,
  input  logic        frame_active,
  input  logic        frame_done,
  input  logic        frame_done_bank,
  input  logic        line_error_event,
  input  logic        frame_error_event,
  output logic        bist_start,
  input  logic        bist_hold,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [19:0] bist_fail_map,
  input  logic        bist_refused_event
);

  // ring domain signals
  cfg_t committed;
  logic transfer_request;
  logic bist_start_toggle;
  logic ring_core_alive;
  logic ring_reload_request;
  logic ring_other_free;
  logic ring_transfer_ack;
  logic [2:0] ring_event_flag;

  // core domain signals
  logic transfer_ack;
  logic reload_request;
  logic other_free;
  logic core_ready;
  logic [2:0] event_flag;
  logic [2:0] core_event_ack;
  logic core_ring_alive;
  logic core_transfer_request;
  logic core_bist_start_toggle;

  cfg_ring u_ring (
    .clk                 (ring_clk),
    .rst_n               (ring_rst_n),
    .shadow              (shadow),
    .commit_write        (commit_write),
    .bist_start_write    (bist_start_write),
    .commit_ready        (status_commit_ready),
    .commit_refused      (status_commit_refused),
    .committed           (committed),
    .transfer_request    (transfer_request),
    .transfer_ack        (ring_transfer_ack),
    .bist_start_toggle   (bist_start_toggle),
    .core_alive          (ring_core_alive),
    .reload_request      (ring_reload_request),
    .other_free          (ring_other_free),
    .bist_done           (status_bist_done),
    .core_fail_map       (bist_fail_map),
    .bist_fail_map       (status_bist_fail_map),
    .event_flag          (ring_event_flag),
    .line_error          (status_line_error),
    .frame_error         (status_frame_error),
    .bist_refused        (status_bist_refused)
  );

  cfg_core u_core (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ring_alive          (core_ring_alive),
    .transfer_request    (core_transfer_request),
    .bist_start_toggle   (core_bist_start_toggle),
    .committed           (committed),
    .transfer_ack        (transfer_ack),
    .reload_request      (reload_request),
    .other_free          (other_free),
    .core_ready          (core_ready),
    .cfg                 (cfg),
    .live_bank           (live_bank),
    .bank_pending        (bank_pending),
    .accept_enable       (accept_enable),
    .frames_in_flight    (frames_in_flight),
    .frame_start         (frame_start),
    .frame_bank          (frame_bank),
    .frame_done          (frame_done),
    .frame_done_bank     (frame_done_bank),
    .line_error_event    (line_error_event),
    .frame_error_event   (frame_error_event),
    .bist_start          (bist_start),
    .bist_hold           (bist_hold),
    .bist_refused_event  (bist_refused_event),
    .event_flag          (event_flag),
    .event_ack           (core_event_ack)
  );

  // core to ring
  sync_2ff u_sync_core_alive (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (ring_core_alive)
  );

  sync_2ff u_sync_reload_request (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (reload_request),
    .q     (ring_reload_request)
  );

  sync_2ff u_sync_other_free (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (other_free),
    .q     (ring_other_free)
  );

  sync_2ff u_sync_transfer_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (transfer_ack),
    .q     (ring_transfer_ack)
  );

  sync_2ff u_sync_core_ready (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (status_core_ready)
  );

  sync_2ff u_sync_frame_active (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (frame_active),
    .q     (status_frame_active)
  );

  sync_2ff u_sync_bist_running (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bist_running),
    .q     (status_bist_running)
  );

  sync_2ff u_sync_bist_done (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bist_done),
    .q     (status_bist_done)
  );

  sync_2ff u_sync_bist_fail (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bist_fail),
    .q     (status_bist_fail)
  );

  sync_2ff u_sync_line_error (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (event_flag[0]),
    .q     (ring_event_flag[0])
  );

  sync_2ff u_sync_frame_error (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (event_flag[1]),
    .q     (ring_event_flag[1])
  );

  sync_2ff u_sync_bist_refused (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (event_flag[2]),
    .q     (ring_event_flag[2])
  );

  // ring to core
  sync_2ff u_sync_ring_alive (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (core_ring_alive)
  );

  sync_2ff u_sync_transfer_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (transfer_request),
    .q     (core_transfer_request)
  );

  sync_2ff u_sync_bist_start (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bist_start_toggle),
    .q     (core_bist_start_toggle)
  );

  // event acknowledges
  sync_2ff u_sync_line_error_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_event_flag[0]),
    .q     (core_event_ack[0])
  );

  sync_2ff u_sync_frame_error_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_event_flag[1]),
    .q     (core_event_ack[1])
  );

  sync_2ff u_sync_bist_refused_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_event_flag[2]),
    .q     (core_event_ack[2])
  );

endmodule
