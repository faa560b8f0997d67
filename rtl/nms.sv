// Peak suppression and threshold

module nms
  import assabet_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      threshold,

  input  logic             in_valid,
  // The start-of-frame bit is not needed after the front end.
  /* verilator lint_off UNUSEDSIGNAL */
  input  tag_t             in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       in_pair,
  input  logic [10:0]      in_row,
  input  logic [1:0][15:0] below,
  input  logic [1:0][15:0] middle,
  input  logic [1:0][15:0] above,

  output logic             candidate,
  output logic             end_of_frame,
  output logic [15:0]      frame,
  output logic             bank,
  output logic [1:0]       flags,
  output logic [9:0]       x,
  output logic [9:0]       y,
  output logic [15:0]      centre,
  output logic [15:0]      left,
  output logic [15:0]      right,
  output logic [15:0]      up,
  output logic [15:0]      down
);

  // keep the previous beat
  logic [1:0][15:0] previous_below;
  logic [1:0][15:0] previous_middle;
  logic [1:0][15:0] previous_above;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      previous_below  <= below;
      previous_middle <= middle;
      previous_above  <= above;
    end
  end

  // Window columns are lane 0 and 1 of the previous beat, then of this one.
  // Position 0 is lane 1 of the previous beat, position 1 lane 0 of this one.
  logic [3:0][15:0] window_above;
  logic [3:0][15:0] window_middle;
  logic [3:0][15:0] window_below;

  assign window_above  = {above, previous_above};
  assign window_middle = {middle, previous_middle};
  assign window_below  = {below, previous_below};

  // Only the lower bounds 8 <= x and 8 <= y need a check. A beat tests
  // x = 2 * pair - 8 and 2 * pair - 7 on the row above its own, and the
  // last beat of a frame is centred on (W - 8, H - 8), so x <= W - 9 and
  // y <= H - 9 always hold.
  logic        in_range;
  logic [1:0]  peak;

  assign in_range           = (in_row >= 11'd16) && (in_pair >= 8'd8);

  for (genvar k = 0; k < 2; k++) begin : g_position
    logic signed [15:0] c;
    logic               above_rule;
    logic               below_rule;

    assign c = window_middle[k+1];

    // revision 1.2: at or above the threshold; strictly above left and up
    // (the score rows select the threshold by this beat's bank)
    assign above_rule = (c >= $signed(threshold))
                     && (c > $signed(window_above[k]))
                     && (c > $signed(window_above[k+1]))
                     && (c > $signed(window_above[k+2]))
                     && (c > $signed(window_middle[k]));

    // allow ties right and down
    assign below_rule = (c >= $signed(window_middle[k+2]))
                     && (c >= $signed(window_below[k]))
                     && (c >= $signed(window_below[k+1]))
                     && (c >= $signed(window_below[k+2]));

    assign peak[k] = in_valid && in_range && above_rule && below_rule;
  end

  // register the decisions
  logic             marker;
  logic             s1_end_of_frame;
  logic [1:0]       s1_peak;
  logic [15:0]      s1_frame;
  logic             s1_bank;
  logic [1:0]       s1_flags;
  logic [7:0]       s1_pair;
  logic [9:0]       s1_row;
  logic [3:0][15:0] s1_middle;
  logic [1:0][15:0] s1_above;
  logic [1:0][15:0] s1_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_end_of_frame <= 1'b0;
      s1_peak         <= '0;
    end else begin
      s1_end_of_frame <= in_valid && in_tag.eof;
      s1_peak         <= peak;

      assert (peak != 2'b11)
        else $error("nms: two candidates in one cycle");
      assert (!(marker && s1_peak != 2'b00))
        else $error("nms: candidate and end-of-frame marker in one cycle");
    end
  end

  always_ff @(posedge clk) begin
    s1_frame    <= in_tag.frame;
    s1_bank     <= in_tag.bank;
    s1_flags    <= {in_tag.frame_error, in_tag.line_error};
    s1_pair     <= in_pair;
    s1_row      <= in_row[9:0];
    s1_middle   <= window_middle;
    s1_above[0] <= window_above[1];
    s1_above[1] <= window_above[2];
    s1_below[0] <= window_below[1];
    s1_below[1] <= window_below[2];
  end

  // Hold the end-of-frame marker one more cycle, so that it leaves after
  // the last candidate of its own beat. The next beat starts a new frame
  // at pair 0 and can't give a candidate in that cycle.
  logic [15:0] marker_frame;
  logic        marker_bank;
  logic [1:0]  marker_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= 1'b0;
    end else begin
      marker <= s1_end_of_frame;
    end
  end

  always_ff @(posedge clk) begin
    marker_frame <= s1_frame;
    marker_bank  <= s1_bank;
    marker_flags <= s1_flags;
  end

  // send the candidate
  logic selected;

  assign selected = s1_peak[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate    <= 1'b0;
      end_of_frame <= 1'b0;
    end else begin
      candidate    <= s1_peak != 2'b00;
      end_of_frame <= marker;
    end
  end

  always_ff @(posedge clk) begin
    frame  <= marker ? marker_frame : s1_frame;
    bank   <= marker ? marker_bank : s1_bank;
    flags  <= marker_flags;
    x      <= {1'b0, s1_pair, selected} - 10'd8;
    y      <= s1_row - 10'd8;
    centre <= s1_middle[{1'b0, selected} + 2'd1];
    left   <= s1_middle[{1'b0, selected}];
    right  <= s1_middle[{1'b0, selected} + 2'd2];
    up     <= s1_above[selected];
    down   <= s1_below[selected];
  end

endmodule
