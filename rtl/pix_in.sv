// Pixel input stage

module pix_in
  import assabet_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // pixel port
  input  logic [31:0]      pix_tdata,
  input  logic             pix_tvalid,
  output logic             pix_tready,
  input  logic             pix_tuser,
  input  logic             pix_tlast,

  // frame size of each bank
  input  logic [1:0][9:0]  width,
  input  logic [1:0][10:0] height,
  input  logic             live_bank,
  input  logic             bank_pending,
  input  logic             accept_enable,

  // frame events
  output logic             frame_start,
  output logic             frame_bank,
  output logic             frame_active,
  output logic             beat_accepted,
  output logic             line_error_event,
  output logic             frame_error_event,

  // accepted in-frame beat, whose pair is the line buffers' read address
  output beat_t            beat
);

  logic        accepted;
  logic        starting;
  logic        continuing;
  logic        start_bank;
  logic [8:0]  start_row_beats;
  logic [7:0]  start_last_pair;
  logic        row_end;
  logic        frame_end;
  logic        line_mismatch;

  // frame state, with the pair and row of the next beat
  logic [7:0]  pair;
  logic [10:0] row;
  logic [7:0]  last_pair;
  logic [10:0] last_row;
  logic [15:0] frame_number;
  logic [15:0] frame_number_plus;
  logic [10:0] row_plus;
  logic        line_error;
  logic        frame_error;
  logic        unused_tdata;

  // beat register
  logic                                   beat_valid;
  tag_t                                   beat_tag;
  logic [7:0]                             beat_pair;
  logic [10:0]                            beat_row;
  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0] beat_pixel;

  assign accepted      = pix_tvalid && pix_tready;
  assign starting      = accepted && !frame_active && pix_tuser;
  assign continuing    = accepted && frame_active;
  assign start_bank    = bank_pending ? !live_bank : live_bank;
  assign row_end       = pair == last_pair;
  assign frame_end     = row_end && (row == last_row);
  assign line_mismatch = pix_tlast != row_end;
  assign unused_tdata  = ^{pix_tdata[31:28], pix_tdata[15:12]};

  // clamp the row to 16 to 256 beats
  // Out-of-range widths then still never reread a word within 16 beats, so the
  // line buffers cannot collide.
  assign start_row_beats = width[start_bank][9:1];

  always_comb begin
    if (start_row_beats < 9'd16) begin
      start_last_pair = 8'd15;
    end else if (start_row_beats > 9'd256) begin
      start_last_pair = 8'd255;
    end else begin
      start_last_pair = 8'(start_row_beats - 9'd1);
    end
  end

  // register the port handshake
  // At one lane pix_tready drops for the cycle after each accepted beat, so
  // that the two columns of a beat are scored before the next one arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready    <= 1'b0;
      beat_accepted <= 1'b0;
    end else begin
      pix_tready    <= (LANES == 1) ? accept_enable && !accepted : accept_enable;
      beat_accepted <= accepted;
    end
  end

  // count beats and rows, and collect the frame flags
  // The frame number resets to all ones so that the first frame is frame 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_bank   <= 1'b0;
      frame_number <= 16'hffff;
      pair         <= '0;
      row          <= '0;
      last_pair    <= '0;
      last_row     <= '0;
      line_error   <= 1'b0;
      frame_error  <= 1'b0;
    end else if (starting) begin
      frame_active <= 1'b1;
      frame_bank   <= start_bank;
      frame_number <= frame_number_plus;
      pair         <= 8'd1;
      row          <= '0;
      last_pair    <= start_last_pair;
      last_row     <= height[start_bank] - 11'd1;
      line_error   <= pix_tlast;
      frame_error  <= 1'b0;
    end else if (continuing) begin
      frame_active <= !frame_end;
      pair         <= row_end ? 8'd0 : pair + 8'd1;
      row          <= row_end ? row_plus : row;
      line_error   <= line_error || line_mismatch;
      frame_error  <= frame_error || pix_tuser;
    end
  end

  // count ahead of the frame and row numbers
  // Load each sum in every cycle instead of under the port handshake, so that
  // pix_tvalid selects a ready value and meets no carry chain. A row lasts at
  // least 16 beats, so a sum is never one cycle stale when it is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number_plus <= '0;
      row_plus          <= 11'd1;
    end else begin
      frame_number_plus <= frame_number + 16'd1;
      row_plus          <= row + 11'd1;
    end
  end

  // pulse the frame events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start       <= 1'b0;
      line_error_event  <= 1'b0;
      frame_error_event <= 1'b0;
    end else begin
      frame_start       <= starting;
      line_error_event  <= (starting && pix_tlast) || (continuing && line_mismatch);
      frame_error_event <= continuing && pix_tuser;
    end
  end

  // send the beat with its tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_tag   <= '0;
    end else begin
      beat_valid           <= starting || continuing;
      beat_tag.bank        <= starting ? start_bank : frame_bank;
      beat_tag.frame       <= starting ? frame_number_plus : frame_number;
      beat_tag.sof         <= starting;
      beat_tag.eof         <= continuing && frame_end;
      beat_tag.line_error  <= starting ? pix_tlast : line_error || line_mismatch;
      beat_tag.frame_error <= starting ? 1'b0 : frame_error || pix_tuser;
    end
  end

  always_ff @(posedge clk) begin
    beat_pair     <= starting ? 8'd0 : pair;
    beat_row      <= starting ? 11'd0 : row;
    beat_pixel[0] <= pix_tdata[11:0];
    beat_pixel[1] <= pix_tdata[27:16];
  end

  assign beat = '{
    valid: beat_valid,
    tag:   beat_tag,
    pair:  beat_pair,
    row:   beat_row,
    pixel: beat_pixel
  };

  // check that the sums ahead are current whenever a beat uses them
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!starting || (frame_number_plus == frame_number + 16'd1))
        else $error("pix_in: frame number %0d counted ahead too late", frame_number);
      assert (!(continuing && row_end) || (row_plus == row + 11'd1))
        else $error("pix_in: row %0d counted ahead too late", row);
    end
  end

endmodule
