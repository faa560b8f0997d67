// Divider lane

module divider (
  input  logic             clk,
  input  logic [15:0]      gain,
  input  logic             negative,
  input  logic             blank,
  input  logic [39:0]      square,
  input  logic [39:0]      variance,
  output logic [15:0]      score
);

  localparam int STEPS = 16;

  // divide one bit a stage
  for (genvar k = 0; k < STEPS; k++) begin : g_step
    logic [39:0] partial_remainder;
    logic [39:0] partial_divisor;
    logic        borrow;
    logic        fits;

    logic        saturated;
    logic        negative_q;
    logic        blank_q;
    logic [k:0]  quotient;

    if (k == 0) begin : g_first
      assign partial_remainder = square;
      assign partial_divisor   = variance;
    end else begin : g_next
      assign partial_remainder = g_step[k-1].g_remainder.remainder;
      assign partial_divisor   = g_step[k-1].g_remainder.divisor;
    end

    // Compare 2R without its top bit, because a set top bit already makes
    // 2R >= V.
    assign fits = partial_remainder[39] || !borrow;

    if (k == 0) begin : g_saturate
      always_ff @(posedge clk) begin
        saturated  <= square >= variance;
        negative_q <= negative;
        blank_q    <= blank;
        quotient   <= fits;
      end
    end else begin : g_carry
      always_ff @(posedge clk) begin
        saturated  <= g_step[k-1].saturated;
        negative_q <= g_step[k-1].negative_q;
        blank_q    <= g_step[k-1].blank_q;
        quotient   <= {g_step[k-1].quotient, fits};
      end
    end

    // subtract the divisor
    /* verilator lint_off UNUSEDSIGNAL */
    logic [39:0] trial;
    /* verilator lint_on UNUSEDSIGNAL */

    assign {borrow, trial} = {1'b0, partial_remainder[38:0], 1'b0} - {1'b0, partial_divisor};

    // The last step needs no remainder, only the borrow. It takes the borrow
    // of the same subtract as the other steps, because synthesis built the
    // bare compare as a slower chain.
    if (k < STEPS - 1) begin : g_remainder
      logic [39:0] remainder;
      logic [39:0] divisor;

      always_ff @(posedge clk) begin
        remainder <= fits ? trial : {partial_remainder[38:0], 1'b0};
        divisor   <= partial_divisor;
      end
    end
  end

  // multiply by the gain
  logic [15:0] quotient;

  logic        m1_negative;
  logic        m1_blank;
  logic [15:0] m1_low_low;
  logic [15:0] m1_low_high;
  logic [15:0] m1_high_low;
  logic [15:0] m1_high_high;

  assign quotient = g_step[STEPS-1].quotient | {16{g_step[STEPS-1].saturated}};

  // The back end selects the gain by the bank of the beat in the last step
  // a cycle ahead, so that no bank mux sits in front of the products.
  always_ff @(posedge clk) begin
    m1_negative  <= g_step[STEPS-1].negative_q;
    m1_blank     <= g_step[STEPS-1].blank_q;
    m1_low_low   <= 16'(gain[7:0]) * 16'(quotient[7:0]);
    m1_low_high  <= 16'(gain[7:0]) * 16'(quotient[15:8]);
    m1_high_low  <= 16'(gain[15:8]) * 16'(quotient[7:0]);
    m1_high_high <= 16'(gain[15:8]) * 16'(quotient[15:8]);
  end

  // add the gain products
  logic        m2_negative;
  logic        m2_blank;
  logic [31:0] m2_partial;
  logic [15:0] m2_high_low;

  always_ff @(posedge clk) begin
    m2_negative <= m1_negative;
    m2_blank    <= m1_blank;
    m2_partial  <= {m1_high_high, m1_low_low} + {8'd0, m1_low_high, 8'd0};
    m2_high_low <= m1_high_low;
  end

  logic        m3_negative;
  logic        m3_blank;
  logic [21:0] m3_product;

  always_ff @(posedge clk) begin
    m3_negative <= m2_negative;
    m3_blank    <= m2_blank;
    m3_product  <= 22'((m2_partial + {8'd0, m2_high_low, 8'd0}) >> 10);
  end

  // saturate and sign
  logic [14:0] magnitude;

  assign magnitude = (m3_product[21:15] != 7'd0) ? 15'h7fff : m3_product[14:0];

  always_ff @(posedge clk) begin
    if (m3_blank) begin
      score <= 16'd0;
    end else if (m3_negative) begin
      score <= -{1'b0, magnitude};
    end else begin
      score <= {1'b0, magnitude};
    end
  end

endmodule
