// Configuration crossing, core side

module cfg_core
  import assabet_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // ring state, synchronized
  input  logic       ring_alive,
  input  logic       transfer_request,
  input  logic       bist_start_toggle,
  input  cfg_t       committed,
  output logic       transfer_ack,
  output logic       reload_request,
  output logic       other_free,
  output logic       core_ready,

  // banks towards the pipeline
  output cfg_t [1:0] cfg,
  output logic       live_bank,
  output logic       bank_pending,
  output logic       accept_enable,
  output logic       frames_in_flight,

  // pipeline events
  input  logic       frame_start,
  input  logic       frame_bank,
  input  logic       frame_done,
  input  logic       frame_done_bank,
  input  logic       line_error_event,
  input  logic       frame_error_event,

  // BIST
  output logic       bist_start,
  input  logic       bist_hold,
  input  logic       bist_refused_event,

  // event flags towards the ring and their acknowledges
  output logic [2:0] event_flag,
  input  logic [2:0] event_ack
);

  logic             request_pending;
  logic             transfer_armed;
  logic             land;
  logic             land_reload;
  logic             land_pending;
  logic             bank_switch;
  logic             core_ready_next;
  logic             live_bank_next;
  logic             bank_pending_next;
  logic [1:0][2:0]  frame_count;
  logic [1:0][2:0]  frame_count_next;
  logic             bist_start_seen;
  logic             bist_start_armed;
  logic [2:0]       event_in;
  logic [2:0]       event_waiting;
  logic [2:0]       event_raise;

  // A ring reset clears the request toggle, and that change can arrive one
  // cycle before ring_alive falls. Arm first and land one cycle later only if
  // the ring is still alive, so that no reset is taken for a transfer.
  assign request_pending = transfer_request ^ transfer_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_armed <= 1'b0;
    end else begin
      transfer_armed <= ring_alive && request_pending && !transfer_armed;
    end
  end

  assign land = transfer_armed && ring_alive && request_pending;
  assign land_reload = land && !core_ready;
  assign land_pending = land && core_ready;

  // acknowledge, or abandon the transfer in a ring reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer_ack <= 1'b0;
    end else if (!ring_alive) begin
      transfer_ack <= 1'b0;
    end else if (land) begin
      transfer_ack <= !transfer_ack;
    end
  end

  // switch banks at the start of a frame
  assign bank_switch = frame_start && (frame_bank != live_bank);

  always_comb begin
    core_ready_next = core_ready || land_reload;
    live_bank_next = live_bank;
    bank_pending_next = bank_pending;
    if (land_reload) begin
      live_bank_next = 1'b0;
      bank_pending_next = 1'b0;
    end else if (bank_switch) begin
      live_bank_next = frame_bank;
      bank_pending_next = 1'b0;
    end else if (land_pending) begin
      bank_pending_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      live_bank <= 1'b0;
      bank_pending <= 1'b0;
      reload_request <= 1'b0;
      accept_enable <= 1'b0;
    end else begin
      core_ready <= core_ready_next;
      live_bank <= live_bank_next;
      bank_pending <= bank_pending_next;
      reload_request <= !core_ready_next;
      accept_enable <= core_ready_next && !bist_hold;
    end
  end

  // load the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= {CFG_DEFAULT, CFG_DEFAULT};
    end else if (land_reload) begin
      cfg[0] <= committed;
    end else if (land_pending) begin
      cfg[!live_bank] <= committed;
    end
  end

  // count frames in flight per bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      frame_count_next[bank] = frame_count[bank];
      if (frame_start && (frame_bank == bank[0])) begin
        frame_count_next[bank] = frame_count_next[bank] + 3'd1;
      end
      if (frame_done && (frame_done_bank == bank[0])) begin
        frame_count_next[bank] = frame_count_next[bank] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      frames_in_flight <= 1'b0;
      other_free <= 1'b0;
    end else begin
      frame_count <= frame_count_next;
      frames_in_flight <= (frame_count_next[0] != 3'd0) || (frame_count_next[1] != 3'd0);
      other_free <= core_ready_next && !bank_pending_next && (frame_count_next[!live_bank_next] == 3'd0);
    end
  end

  // take BIST starts, with the same check against a ring reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start_seen <= 1'b0;
      bist_start_armed <= 1'b0;
    end else begin
      bist_start_seen <= bist_start_toggle;
      bist_start_armed <= ring_alive && (bist_start_toggle != bist_start_seen);
    end
  end

  assign bist_start = bist_start_armed && ring_alive;

  // Events can come on every beat, faster than the ring samples, so each one
  // raises a flag that stays up until the ring echoes it. Events in the
  // meantime wait and raise the flag again once the echo has gone.
  assign event_in = {bist_refused_event, frame_error_event, line_error_event};
  assign event_raise = (event_in | event_waiting) & ~event_flag & ~event_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_flag <= 3'd0;
      event_waiting <= 3'd0;
    end else if (!ring_alive) begin
      event_flag <= 3'd0;
      event_waiting <= 3'd0;
    end else begin
      event_flag <= (event_flag & ~event_ack) | event_raise;
      event_waiting <= (event_waiting | event_in) & ~event_raise;
    end
  end

  // check that no transfer lands in a bank in use
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!land_pending || (!bank_pending && (frame_count[!live_bank] == 3'd0) && !bank_switch))
        else $error("cfg_core: transfer lands in a bank that is in use");
      assert (!land_reload || (frame_count == '0))
        else $error("cfg_core: reload with frames in flight");
      assert (!(frame_start && (frame_count_next[frame_bank] == 3'd0)))
        else $error("cfg_core: frame count overflow");
      assert (!(frame_done && (frame_count[frame_done_bank] == 3'd0)))
        else $error("cfg_core: frame done with no frame in flight");
    end
  end

endmodule
