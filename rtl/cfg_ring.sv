// Configuration crossing, ring side

module cfg_ring
  import assabet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register file
  input  cfg_t        shadow,
  input  logic        commit_write,
  input  logic        bist_start_write,
  output logic        commit_ready,
  output logic        commit_refused,

  // transfer to the core
  output cfg_t        committed,
  output logic        transfer_request,
  input  logic        transfer_ack,
  output logic        bist_start_toggle,

  // core state, synchronized
  input  logic        core_alive,
  input  logic        reload_request,
  input  logic        other_free,
  input  logic        bist_done,
  input  logic [19:0] core_fail_map,
  output logic [19:0] bist_fail_map,

  // core events, synchronized flags in, pulses out
  input  logic [2:0]  event_flag,
  output logic        line_error,
  output logic        frame_error,
  output logic        bist_refused
);

  logic       committed_valid;
  logic       auto_commit_pending;
  logic       in_flight;
  logic       settling;
  logic       idle;
  logic       commit_accept;
  logic       auto_commit;
  logic       reload_answer;
  logic       start_transfer;

  logic [2:0] event_seen;

  // track the transfer
  assign in_flight = transfer_request ^ transfer_ack;
  assign idle = !in_flight && !settling;

  // The core's status levels are synchronized separately from the acknowledge,
  // so wait one cycle after it arrives before trusting them again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settling <= 1'b0;
    end else begin
      settling <= in_flight;
    end
  end

  // decide commits and reloads
  assign commit_ready = core_alive && other_free && idle;
  assign commit_accept = commit_write && commit_ready;
  assign commit_refused = commit_write && !commit_ready;
  assign auto_commit = auto_commit_pending && commit_ready && !commit_write;
  assign reload_answer = core_alive && reload_request && idle;
  assign start_transfer = commit_accept || auto_commit || reload_answer;

  // commit the reset values once after a ring reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_commit_pending <= 1'b1;
    end else if (start_transfer) begin
      auto_commit_pending <= 1'b0;
    end
  end

  // toggle the request, or abandon it in a core reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_request <= 1'b0;
    end else if (!core_alive) begin
      transfer_request <= 1'b0;
    end else if (start_transfer) begin
      transfer_request <= !transfer_request;
    end
  end

  // The committed set has no asynchronous reset. It takes the reset values at
  // the first ring edge in reset, which is always later than the core's
  // capture of a transfer started before the reset, so no capture sees it move.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_valid <= 1'b0;
    end else begin
      committed_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!committed_valid) begin
      committed <= CFG_DEFAULT;
    end else if (commit_accept) begin
      committed <= shadow;
    end
  end

  // request BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_toggle <= 1'b0;
    end else if (!core_alive) begin
      bist_start_toggle <= 1'b0;
    end else if (bist_start_write) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  // hold the fail map while BIST_DONE is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_map <= 20'd0;
    end else if (bist_done) begin
      bist_fail_map <= core_fail_map;
    end else begin
      bist_fail_map <= 20'd0;
    end
  end

  // take the rising edge of each event flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= 3'd0;
    end else begin
      event_seen <= event_flag;
    end
  end

  assign line_error = event_flag[0] && !event_seen[0];
  assign frame_error = event_flag[1] && !event_seen[1];
  assign bist_refused = event_flag[2] && !event_seen[2];

endmodule
