// Back end

module back_end
  import assabet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // The frame size and template fields are used by the front end only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t [1:0]  cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  box_t        box,
  output logic [63:0] peak_tdata,
  output logic        peak_tvalid,
  input  logic        peak_tready,
  output logic        peak_tlast,
  output logic        frame_done,
  output logic        frame_done_bank,
  output logic        busy,
  input  bist_bus_t   bist,
  output logic [1:0]  bist_fail
);

  localparam int NORMALIZER_STAGES = 7;
  localparam int DIVIDER_STAGES    = 20;
  localparam int SCORE_STAGES      = NORMALIZER_STAGES + DIVIDER_STAGES;

  // stages of the beats that read a banked setting
  localparam int FLOOR_STAGE = 3;
  localparam int GAIN_STAGE  = NORMALIZER_STAGES + 15;

  // split the settings by bank
  logic [1:0][15:0] area_ratio;
  logic [1:0][31:0] var_floor;
  logic [1:0][15:0] gain;
  logic [1:0][15:0] threshold;

  logic [15:0]      beat_area_ratio;
  logic [31:0]      beat_var_floor;
  logic [15:0]      beat_gain;

  for (genvar k = 0; k < 2; k++) begin : g_bank
    assign area_ratio[k] = cfg[k].area_ratio;
    assign var_floor[k]  = cfg[k].var_floor;
    assign gain[k]       = cfg[k].gain;
    assign threshold[k]  = cfg[k].threshold;
  end

  // Register the sums where they arrive, after the long run from the west.
  logic                   input_valid;
  tag_t                   input_tag;
  logic [7:0]             input_pair;
  logic [10:0]            input_row;
  logic [LANES-1:0]       input_scored;
  logic [LANES-1:0][19:0] input_disk_sum;
  logic [LANES-1:0][19:0] input_box_sum;
  logic [LANES-1:0][31:0] input_box_square_sum;
`ifdef ASSABET_ONE_LANE
  logic                   input_column;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= box.valid;
    end
  end

  always_ff @(posedge clk) begin
    input_tag            <= box.tag;
    input_pair           <= box.pair;
    input_row            <= box.row;
    input_scored         <= box.scored;
    input_disk_sum       <= box.disk_sum;
    input_box_sum        <= box.box_sum;
    input_box_square_sum <= box.box_square_sum;
  end
`ifdef ASSABET_ONE_LANE

  always_ff @(posedge clk) begin
    input_column <= box.column;
  end
`endif

  // Select the area ratio by the bank of the arriving beat, a cycle before
  // the normalizer's s1 products use it, to take the bank's mux off them.
  always_ff @(posedge clk) begin
    beat_area_ratio <= area_ratio[box.tag.bank];
  end

  // score each lane
  logic [LANES-1:0][15:0] score;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        negative;
    logic        blank;
    logic [39:0] square;
    logic [39:0] variance;

    normalizer u_normalizer (
      .clk            (clk),
      .area_ratio     (beat_area_ratio),
      .var_floor      (beat_var_floor),
      .scored         (input_scored[l]),
      .disk_sum       (input_disk_sum[l]),
      .box_sum        (input_box_sum[l]),
      .box_square_sum (input_box_square_sum[l]),
      .negative       (negative),
      .blank          (blank),
      .square         (square),
      .variance       (variance)
    );

    divider u_divider (
      .clk      (clk),
      .gain     (beat_gain),
      .negative (negative),
      .blank    (blank),
      .square   (square),
      .variance (variance),
      .score    (score[l])
    );
  end

  // delay the tag and position
  logic [SCORE_STAGES-1:0] beat_valid;
  tag_t                    beat_tag [SCORE_STAGES];
  logic [7:0]              beat_pair [SCORE_STAGES];
  logic [10:0]             beat_row [SCORE_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[SCORE_STAGES-2:0], input_valid};

      assert (!input_valid || beat_area_ratio == area_ratio[input_tag.bank])
        else $error("back_end: area ratio bank changed under a beat in flight");
      assert (!beat_valid[FLOOR_STAGE] || beat_var_floor == var_floor[beat_tag[FLOOR_STAGE].bank])
        else $error("back_end: variance floor bank changed under a beat in flight");
      assert (!beat_valid[GAIN_STAGE] || beat_gain == gain[beat_tag[GAIN_STAGE].bank])
        else $error("back_end: gain bank changed under a beat in flight");
    end
  end

  always_ff @(posedge clk) begin
    beat_tag[0]  <= input_tag;
    beat_pair[0] <= input_pair;
    beat_row[0]  <= input_row;

    for (int i = 1; i < SCORE_STAGES; i++) begin
      beat_tag[i]  <= beat_tag[i-1];
      beat_pair[i] <= beat_pair[i-1];
      beat_row[i]  <= beat_row[i-1];
    end
  end
`ifdef ASSABET_ONE_LANE

  logic [SCORE_STAGES-1:0] beat_column;

  always_ff @(posedge clk) begin
    beat_column <= {beat_column[SCORE_STAGES-2:0], input_column};
  end

  // join the two columns of a pair again
  // Lane A's score is held for a cycle and both go to the score rows with
  // lane B, so the stages from the score rows on see whole pairs.
  logic                         pair_valid;
  logic [15:0]                  lane_a_score;
  logic [BEAT_PIXELS-1:0][15:0] pair_score;

  always_ff @(posedge clk) begin
    lane_a_score <= score[0];
  end

  assign pair_valid = beat_valid[SCORE_STAGES-1] && beat_column[SCORE_STAGES-1];
  assign pair_score = {score[0], lane_a_score};

  // check that the lanes of each pair come in adjacent cycles
  // The lane A of the last edge is kept in a register that the reset clears,
  // because the gated clock stops through a reset and a sample from before
  // it would meet the first beat after it.
  logic       lane_a_seen;
  logic [7:0] lane_a_pair;

  always_ff @(posedge clk) begin
    lane_a_pair <= beat_pair[SCORE_STAGES-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_a_seen <= 1'b0;
    end else begin
      lane_a_seen <= beat_valid[SCORE_STAGES-1] && !beat_column[SCORE_STAGES-1];

      assert (!pair_valid || (lane_a_seen && lane_a_pair == beat_pair[SCORE_STAGES-1]))
        else $error("back_end: lane B of pair %0d came without its lane A", beat_pair[SCORE_STAGES-1]);
      assert (!lane_a_seen || pair_valid)
        else $error("back_end: lane A of pair %0d came without its lane B", lane_a_pair);
    end
  end
`endif

  // Select the variance floor and the gain by bank one stage before the
  // stage that uses them, to take the bank's mux off the compare and the
  // multiply. A bank is never written while a beat that names it is in
  // flight, so the early copy equals the live one.
  always_ff @(posedge clk) begin
    beat_var_floor <= var_floor[beat_tag[FLOOR_STAGE-1].bank];
    beat_gain      <= gain[beat_tag[GAIN_STAGE-1].bank];
  end

  // buffer the score rows
  logic             rows_valid;
  tag_t             rows_tag;
  logic [7:0]       rows_pair;
  logic [10:0]      rows_row;
  logic [1:0][15:0] rows_below;
  logic [1:0][15:0] rows_middle;
  logic [1:0][15:0] rows_above;
  logic [15:0]      rows_threshold;

  score_rows u_score_rows (
    .clk       (clk),
    .rst_n     (rst_n),
    .threshold (threshold),
`ifdef ASSABET_ONE_LANE
    .in_valid  (pair_valid),
    .in_score  (pair_score),
`else
    .in_valid  (beat_valid[SCORE_STAGES-1]),
    .in_score  (score),
`endif
    .in_tag    (beat_tag[SCORE_STAGES-1]),
    .in_pair   (beat_pair[SCORE_STAGES-1]),
    .in_row    (beat_row[SCORE_STAGES-1]),
    .valid     (rows_valid),
    .tag       (rows_tag),
    .pair      (rows_pair),
    .row       (rows_row),
    .below     (rows_below),
    .middle    (rows_middle),
    .above     (rows_above),
    .selected_threshold (rows_threshold),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // suppress all but the maxima
  logic        candidate;
  logic        candidate_end_of_frame;
  logic [15:0] candidate_frame;
  logic        candidate_bank;
  logic [1:0]  candidate_flags;
  logic [9:0]  candidate_x;
  logic [9:0]  candidate_y;
  logic [15:0] candidate_centre;
  logic [15:0] candidate_left;
  logic [15:0] candidate_right;
  logic [15:0] candidate_up;
  logic [15:0] candidate_down;

  nms u_nms (
    .clk          (clk),
    .rst_n        (rst_n),
    .threshold    (rows_threshold),
    .in_valid     (rows_valid),
    .in_tag       (rows_tag),
    .in_pair      (rows_pair),
    .in_row       (rows_row),
    .below        (rows_below),
    .middle       (rows_middle),
    .above        (rows_above),
    .candidate    (candidate),
    .end_of_frame (candidate_end_of_frame),
    .frame        (candidate_frame),
    .bank         (candidate_bank),
    .flags        (candidate_flags),
    .x            (candidate_x),
    .y            (candidate_y),
    .centre       (candidate_centre),
    .left         (candidate_left),
    .right        (candidate_right),
    .up           (candidate_up),
    .down         (candidate_down)
  );

  // fit the peaks
  logic        fit_peak;
  logic        fit_end_of_frame;
  logic [15:0] fit_frame;
  logic        fit_bank;
  logic [1:0]  fit_flags;
  logic [15:0] fit_x_position;
  logic [15:0] fit_y_position;
  logic [15:0] fit_score;
  logic        fit_busy_next;

  subpixel_fit u_subpixel_fit (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_candidate    (candidate),
    .in_end_of_frame (candidate_end_of_frame),
    .in_frame        (candidate_frame),
    .in_bank         (candidate_bank),
    .in_flags        (candidate_flags),
    .in_x            (candidate_x),
    .in_y            (candidate_y),
    .in_centre       (candidate_centre),
    .in_left         (candidate_left),
    .in_right        (candidate_right),
    .in_up           (candidate_up),
    .in_down         (candidate_down),
    .peak            (fit_peak),
    .end_of_frame    (fit_end_of_frame),
    .frame           (fit_frame),
    .bank            (fit_bank),
    .flags           (fit_flags),
    .x_position      (fit_x_position),
    .y_position      (fit_y_position),
    .score           (fit_score),
    .busy_next       (fit_busy_next)
  );

  // queue the records
  logic peak_busy_next;

  peak_out u_peak_out (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_peak         (fit_peak),
    .in_end_of_frame (fit_end_of_frame),
    .in_frame        (fit_frame),
    .in_bank         (fit_bank),
    .in_flags        (fit_flags),
    .in_x_position   (fit_x_position),
    .in_y_position   (fit_y_position),
    .in_score        (fit_score),
    .peak_tdata      (peak_tdata),
    .peak_tvalid     (peak_tvalid),
    .peak_tready     (peak_tready),
    .peak_tlast      (peak_tlast),
    .frame_done      (frame_done),
    .frame_done_bank (frame_done_bank),
    .busy_next       (peak_busy_next)
  );

  // register busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= fit_busy_next || peak_busy_next;
    end
  end

endmodule
