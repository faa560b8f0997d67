// Row prefix and chord

module row_chord
  import assabet_pkg::*;
(
  input  logic                              clk,

  // pixel pair that enters the prefix at the next edge, with the sum of the pair
  input  logic                              valid,
  input  logic                              row_start,
  input  logic [PIXEL_BITS-1:0]             pixel,
  input  logic [PIXEL_BITS:0]               pixel_pair,
  input  logic [2:0]                        half_width,

  // chords two edges after the prefix, at one lane lane A's and then lane B's
  output logic [LANES-1:0][15:0]            chord
);

  // prefix[i] is P(2c - 15 + i) for the latest pair c, modulo 2^16
  logic [15:0]            prefix [17];
  logic [15:0]            base;
  logic [7:0]             width_select;
  logic [LANES-1:0][15:0] upper_next;
  logic [LANES-1:0][15:0] lower_next;
  logic [LANES-1:0][15:0] upper;
  logic [LANES-1:0][15:0] lower;

  assign base = row_start ? 16'd0 : prefix[16];

  // add the pair and shift the history by one pair
  // Restart at each row so that an unknown power-up value never lasts. The zero
  // base is kept as P(-1), the only value before the row that a centre reads.
  always_ff @(posedge clk) begin
    if (valid) begin
      for (int i = 0; i < 14; i++) begin
        prefix[i] <= prefix[i + 2];
      end
      prefix[14] <= base;
      prefix[15] <= base + {4'd0, pixel};
      prefix[16] <= base + {3'd0, pixel_pair};
    end
  end

  // decode the half-width
  // The one-hot select takes the decode off the path from the width to the
  // 64 multiplexer bits of the slice.
  always_ff @(posedge clk) begin
    if (valid) begin
      width_select <= 8'(1) << half_width;
    end
  end

  // select chord ends by half-width
`ifdef ASSABET_ONE_LANE
  // One lane selects lane A in the first cycle after the prefix update and
  // lane B in the second, one prefix further on. The next beat cannot update
  // the prefix or the width before lane B is selected, because beats are
  // accepted at least two cycles apart.
  logic       phase;
  logic [8:0] upper_select;
  logic [8:0] lower_select;

  always_ff @(posedge clk) begin
    phase <= !valid;
  end

  // shift both selects by the phase
  // upper_select[i] picks prefix[8 + i] and lower_select[i] picks prefix[i].
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      lower_select[w] = width_select[7 - w];
    end
    lower_select[8] = 1'b0;
    upper_select    = {1'b0, width_select};
    if (phase) begin
      upper_select = {upper_select[7:0], 1'b0};
      lower_select = {lower_select[7:0], 1'b0};
    end
  end

  always_comb begin
    upper_next[0] = '0;
    lower_next[0] = '0;
    for (int i = 0; i < 9; i++) begin
      upper_next[0] = upper_next[0] | (prefix[8 + i] & {16{upper_select[i]}});
      lower_next[0] = lower_next[0] | (prefix[i] & {16{lower_select[i]}});
    end
  end
`else
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      upper_next[l] = '0;
      lower_next[l] = '0;
      for (int w = 0; w < 8; w++) begin
        upper_next[l] = upper_next[l] | (prefix[8 + l + w] & {16{width_select[w]}});
        lower_next[l] = lower_next[l] | (prefix[7 + l - w] & {16{width_select[w]}});
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    upper <= upper_next;
    lower <= lower_next;
  end

  // take the difference
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      chord[l] <= upper[l] - lower[l];
    end
  end

endmodule
