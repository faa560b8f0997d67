// Assabet-NCC top level

module assabet_ncc
  import assabet_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // pixel input
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tuser,
  input  logic        pix_tlast,

  // peak output
  output logic [63:0] peak_tdata,
  output logic        peak_tvalid,
  input  logic        peak_tready,
  output logic        peak_tlast,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // test
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // clocks and resets
  logic ring_domain_clk;
  logic back_clk;
  logic back_clock_enable;
  logic core_reset_n;
  logic ring_reset_n;

  // ring node and status
  cfg_t        shadow;
  logic        commit_write;
  logic        bist_start_write;
  logic        status_commit_ready;
  logic        status_core_ready;
  logic        status_frame_active;
  logic        status_bist_running;
  logic        status_bist_done;
  logic        status_bist_fail;
  logic [19:0] status_bist_fail_map;
  logic        status_commit_refused;
  logic        status_bist_refused;
  logic        status_line_error;
  logic        status_frame_error;

  // configuration banks
  cfg_t [1:0]  cfg;
  logic        live_bank;
  logic        bank_pending;
  logic        accept_enable;
  logic        frames_in_flight;

  // pipeline
  logic        frame_start;
  logic        frame_bank;
  logic        frame_active;
  logic        beat_accepted;
  logic        line_error_event;
  logic        frame_error_event;
  box_t        box;
  logic        frame_done;
  logic        frame_done_bank;
  logic        back_busy;

  // BIST
  bist_bus_t   bist;
  logic [17:0] front_fail;
  logic [1:0]  back_fail;
  logic        bist_start;
  logic        bist_hold;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail;
  logic [19:0] bist_fail_map;
  logic        bist_refused;

  // Scan chains are stitched after synthesis and take over these ports.
  assign scan_out = 16'd0;

  // select the ring domain clock
  clock_mux u_ring_clock_mux (
    .clk0   (ring_clk),
    .clk1   (core_clk),
    .select (test_mode),
    .clk    (ring_domain_clk)
  );

  // synchronize the resets
  reset_sync u_rst_sync_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // The ring releases after three edges, so the first ring byte is taken at
  // the fourth edge after ring_rst_n rises, as the interface specifies.
  reset_sync #(
    .STAGES (3)
  ) u_rst_sync_ring (
    .clk       (ring_domain_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // gate the back end clock from register outputs only
  assign back_clock_enable = frame_active || frames_in_flight || back_busy || bist_running;

  clock_gate u_cg_back (
    .clk         (core_clk),
    .enable      (back_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (back_clk)
  );

  ring_node u_ring_node (
    .clk              (ring_domain_clk),
    .rst_n            (ring_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .shadow           (shadow),
    .commit_write     (commit_write),
    .bist_start_write (bist_start_write),
    .commit_ready     (status_commit_ready),
    .core_ready       (status_core_ready),
    .frame_active     (status_frame_active),
    .bist_running     (status_bist_running),
    .bist_done        (status_bist_done),
    .bist_fail        (status_bist_fail),
    .bist_fail_map    (status_bist_fail_map),
    .commit_refused   (status_commit_refused),
    .bist_refused     (status_bist_refused),
    .line_error       (status_line_error),
    .frame_error      (status_frame_error)
  );

  cfg_cdc u_cfg_cdc (
    .ring_clk              (ring_domain_clk),
    .ring_rst_n            (ring_reset_n),
    .shadow                (shadow),
    .commit_write          (commit_write),
    .bist_start_write      (bist_start_write),
    .status_commit_ready   (status_commit_ready),
    .status_core_ready     (status_core_ready),
    .status_frame_active   (status_frame_active),
    .status_bist_running   (status_bist_running),
    .status_bist_done      (status_bist_done),
    .status_bist_fail      (status_bist_fail),
    .status_bist_fail_map  (status_bist_fail_map),
    .status_commit_refused (status_commit_refused),
    .status_bist_refused   (status_bist_refused),
    .status_line_error     (status_line_error),
    .status_frame_error    (status_frame_error),
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .cfg                   (cfg),
    .live_bank             (live_bank),
    .bank_pending          (bank_pending),
    .accept_enable         (accept_enable),
    .frames_in_flight      (frames_in_flight),
    .frame_start           (frame_start),
    .frame_bank            (frame_bank),
    .frame_active          (frame_active),
    .frame_done            (frame_done),
    .frame_done_bank       (frame_done_bank),
    .line_error_event      (line_error_event),
    .frame_error_event     (frame_error_event),
    .bist_start            (bist_start),
    .bist_hold             (bist_hold),
    .bist_running          (bist_running),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_fail_map         (bist_fail_map),
    .bist_refused_event    (bist_refused)
  );

  front_end u_front (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .pix_tdata         (pix_tdata),
    .pix_tvalid        (pix_tvalid),
    .pix_tready        (pix_tready),
    .pix_tuser         (pix_tuser),
    .pix_tlast         (pix_tlast),
    .cfg               (cfg),
    .live_bank         (live_bank),
    .bank_pending      (bank_pending),
    .accept_enable     (accept_enable),
    .frame_start       (frame_start),
    .frame_bank        (frame_bank),
    .frame_active      (frame_active),
    .beat_accepted     (beat_accepted),
    .line_error_event  (line_error_event),
    .frame_error_event (frame_error_event),
    .box               (box),
    .bist              (bist),
    .bist_fail         (front_fail)
  );

  back_end u_back (
    .clk             (back_clk),
    .rst_n           (core_reset_n),
    .cfg             (cfg),
    .box             (box),
    .peak_tdata      (peak_tdata),
    .peak_tvalid     (peak_tvalid),
    .peak_tready     (peak_tready),
    .peak_tlast      (peak_tlast),
    .frame_done      (frame_done),
    .frame_done_bank (frame_done_bank),
    .busy            (back_busy),
    .bist            (bist),
    .bist_fail       (back_fail)
  );

  mbist u_mbist (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .start            (bist_start),
    .beat_accepted    (beat_accepted),
    .frame_start      (frame_start),
    .frame_active     (frame_active),
    .frames_in_flight (frames_in_flight),
    .accept_hold      (bist_hold),
    .bist             (bist),
    .front_fail       (front_fail),
    .back_fail        (back_fail),
    .running          (bist_running),
    .done             (bist_done),
    .fail             (bist_fail),
    .fail_map         (bist_fail_map),
    .refused          (bist_refused)
  );

  // check that the pixel port is closed during BIST
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (!(bist.active && accept_enable))
        else $error("assabet_ncc: accept_enable high during BIST");
    end
  end

endmodule
