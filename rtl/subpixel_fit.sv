// Parabolic subpixel fit

module subpixel_fit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_candidate,
  input  logic        in_end_of_frame,
  input  logic [15:0] in_frame,
  input  logic        in_bank,
  input  logic [1:0]  in_flags,
  input  logic [9:0]  in_x,
  input  logic [9:0]  in_y,
  input  logic [15:0] in_centre,
  input  logic [15:0] in_left,
  input  logic [15:0] in_right,
  input  logic [15:0] in_up,
  input  logic [15:0] in_down,

  output logic        peak,
  output logic        end_of_frame,
  output logic [15:0] frame,
  output logic        bank,
  output logic [1:0]  flags,
  output logic [15:0] x_position,
  output logic [15:0] y_position,
  output logic [15:0] score,
  output logic        busy_next
);

  localparam int STAGES = 10;

  // carry the items and tags
  logic [STAGES-1:0] stage_peak;
  logic [STAGES-1:0] stage_end_of_frame;
  logic [15:0]       stage_frame [STAGES];
  logic              stage_bank [STAGES];
  logic [1:0]        stage_flags [STAGES];
  logic [9:0]        stage_coordinate [STAGES-1][2];
  logic [15:0]       stage_score [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_peak         <= '0;
      stage_end_of_frame <= '0;
    end else begin
      stage_peak         <= {stage_peak[STAGES-2:0], in_candidate};
      stage_end_of_frame <= {stage_end_of_frame[STAGES-2:0], in_end_of_frame};
    end
  end

  always_ff @(posedge clk) begin
    stage_frame[0]         <= in_frame;
    stage_bank[0]          <= in_bank;
    stage_flags[0]         <= in_flags;
    stage_coordinate[0][0] <= in_x;
    stage_coordinate[0][1] <= in_y;
    stage_score[0]         <= in_centre;

    for (int i = 1; i < STAGES; i++) begin
      stage_frame[i] <= stage_frame[i-1];
      stage_bank[i]  <= stage_bank[i-1];
      stage_flags[i] <= stage_flags[i-1];
      stage_score[i] <= stage_score[i-1];
    end

    // carry the positions to the last stage
    for (int i = 1; i < STAGES - 1; i++) begin
      stage_coordinate[i] <= stage_coordinate[i-1];
    end
  end

  assign busy_next = in_candidate
                  || in_end_of_frame
                  || (stage_peak[STAGES-2:0] != '0)
                  || (stage_end_of_frame[STAGES-2:0] != '0);

  // fit each axis
  logic [1:0][15:0] position;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [15:0] low_input;
    logic [15:0] high_input;

    if (axis == 0) begin : g_x
      assign low_input  = in_left;
      assign high_input = in_right;
    end else begin : g_y
      assign low_input  = in_up;
      assign high_input = in_down;
    end

    // register the neighbours
    logic signed [15:0] f0_low;
    logic signed [15:0] f0_high;

    always_ff @(posedge clk) begin
      f0_low  <= low_input;
      f0_high <= high_input;
    end

    // take the difference and sum
    logic signed [16:0] f1_difference;
    logic signed [16:0] f1_sum;

    always_ff @(posedge clk) begin
      f1_difference <= 17'(f0_high) - 17'(f0_low);
      f1_sum        <= 17'(f0_high) + 17'(f0_low);
    end

    // form |difference| and 2c - low - high
    logic               f2_negative;
    logic [15:0]        f2_magnitude;
    logic [16:0]        f2_denominator;

    always_ff @(posedge clk) begin
      f2_negative    <= f1_difference < 0;
      f2_magnitude   <= 16'(f1_difference < 0 ? -f1_difference : f1_difference);
      f2_denominator <= 17'({stage_score[1], 1'b0} - 17'(f1_sum));
    end

    // The quotient reaches 32 only when |difference| equals the denominator,
    // so one compare gives its top bit.
    logic        top;

    logic        f3_negative;
    logic        f3_top;
    logic [16:0] f3_remainder;
    logic [16:0] f3_denominator;

    assign top = {1'b0, f2_magnitude} >= f2_denominator;

    always_ff @(posedge clk) begin
      f3_negative    <= f2_negative;
      f3_top         <= top;
      f3_remainder   <= top ? 17'd0 : {1'b0, f2_magnitude};
      f3_denominator <= f2_denominator;
    end

    // divide the five lower bits
    for (genvar k = 0; k < 5; k++) begin : g_step
      logic [16:0] partial_remainder;
      logic [16:0] partial_divisor;
      logic [5:0]  partial_quotient;
      logic        partial_negative;
      logic        borrow;

      logic        negative;
      logic [5:0]  quotient;

      if (k == 0) begin : g_first
        assign partial_remainder = f3_remainder;
        assign partial_divisor   = f3_denominator;
        assign partial_quotient  = {f3_top, 5'd0};
        assign partial_negative  = f3_negative;
      end else begin : g_next
        assign partial_remainder = g_step[k-1].g_remainder.remainder;
        assign partial_divisor   = g_step[k-1].g_remainder.divisor;
        assign partial_quotient  = g_step[k-1].quotient;
        assign partial_negative  = g_step[k-1].negative;
      end

      always_ff @(posedge clk) begin
        negative <= partial_negative;
        quotient <= partial_quotient | (6'(!borrow) << (4 - k));
      end

      // compare only in the last step
      if (k < 4) begin : g_remainder
        logic [16:0] trial;
        logic [16:0] remainder;
        logic [16:0] divisor;

        assign {borrow, trial} = {partial_remainder, 1'b0} - {1'b0, partial_divisor};

        always_ff @(posedge clk) begin
          remainder <= borrow ? {partial_remainder[15:0], 1'b0} : trial;
          divisor   <= partial_divisor;
        end
      end else begin : g_compare
        assign borrow = {partial_remainder, 1'b0} < {1'b0, partial_divisor};
      end
    end

    // add the signed offset
    logic [6:0] offset;

    assign offset = g_step[4].negative ? -{1'b0, g_step[4].quotient} : {1'b0, g_step[4].quotient};

    always_ff @(posedge clk) begin
      position[axis] <= {stage_coordinate[8][axis], 6'd0} + {{9{offset[6]}}, offset};
    end
  end

  assign peak         = stage_peak[STAGES-1];
  assign end_of_frame = stage_end_of_frame[STAGES-1];
  assign frame        = stage_frame[STAGES-1];
  assign bank         = stage_bank[STAGES-1];
  assign flags        = stage_flags[STAGES-1];
  assign x_position   = position[0];
  assign y_position   = position[1];
  assign score        = stage_score[STAGES-1];

endmodule
