// Correlator front end

module front_end
  import assabet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tuser,
  input  logic        pix_tlast,
  input  cfg_t [1:0]  cfg,
  input  logic        live_bank,
  input  logic        bank_pending,
  input  logic        accept_enable,
  output logic        frame_start,
  output logic        frame_bank,
  output logic        frame_active,
  output logic        beat_accepted,
  output logic        line_error_event,
  output logic        frame_error_event,
  output box_t        box,
  input  bist_bus_t   bist,
  output logic [17:0] bist_fail
);

  beat_t                                    beat;
  logic                                     row_start;

  // chain[0] is the arriving word and chain[k] the read data of LBk
  logic [31:0]                              chain [WINDOW_ROWS + 1];
  logic [LANES-1:0][15:0]                   slice_chord [1:WINDOW_ROWS];
  logic [LANES-1:0][15:0]                   row0_chord;
  logic [WINDOW_ROWS-1:0][LANES-1:0][15:0]  chord;
  logic [LANES-1:0][19:0]                   disk_sum;
  logic [LANES-1:0][19:0]                   box_sum;
  logic [LANES-1:0][31:0]                   box_square_sum;

  // beat steps, numbered by edges after acceptance
  logic [9:1]                               valid_step;
  tag_t                                     tag_step  [1:9];
  logic [7:0]                               pair_step [1:9];
  logic [10:0]                              row_step  [1:9];
  logic [WINDOW_ROWS-1:0]                   row_enable_step;

  // box register
  logic                                     box_valid;
  tag_t                                     box_tag;
  logic [7:0]                               box_pair;
  logic [10:0]                              box_row;
  logic [LANES-1:0]                         box_scored;
  logic [LANES-1:0][19:0]                   box_disk_sum;
`ifdef ASSABET_ONE_LANE
  logic                                     box_column;
`endif

  logic                                     unused_config;
  logic                                     unused_oldest_pad;

  assign unused_config = ^{cfg[0].area_ratio, cfg[0].gain, cfg[0].var_floor, cfg[0].threshold,
                           cfg[1].area_ratio, cfg[1].gain, cfg[1].var_floor, cfg[1].threshold};

  pix_in u_pix_in (
    .clk               (clk),
    .rst_n             (rst_n),
    .pix_tdata         (pix_tdata),
    .pix_tvalid        (pix_tvalid),
    .pix_tready        (pix_tready),
    .pix_tuser         (pix_tuser),
    .pix_tlast         (pix_tlast),
    .width             ({cfg[1].width, cfg[0].width}),
    .height            ({cfg[1].height, cfg[0].height}),
    .live_bank         (live_bank),
    .bank_pending      (bank_pending),
    .accept_enable     (accept_enable),
    .frame_start       (frame_start),
    .frame_bank        (frame_bank),
    .frame_active      (frame_active),
    .beat_accepted     (beat_accepted),
    .line_error_event  (line_error_event),
    .frame_error_event (frame_error_event),
    .beat              (beat)
  );

  assign row_start = beat.pair == 8'd0;

  // arriving row
  row0_prefix u_row0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (beat.valid),
    .row_start  (row_start),
    .bank       (beat.tag.bank),
    .pixel      (beat.pixel),
    .word       (chain[0]),
    .half_width ({cfg[1].half_width[WINDOW_ROWS - 1], cfg[0].half_width[WINDOW_ROWS - 1]}),
    .chord      (row0_chord)
  );

  // line buffers LB1 to LB15
  // LB15 holds no template row and ignores the half-width it is given.
  for (genvar k = 1; k <= WINDOW_ROWS; k++) begin : g_lb
    localparam int TEMPLATE_ROW = (k < WINDOW_ROWS) ? WINDOW_ROWS - 1 - k : 0;

    line_slice #(
      .ROW (k)
    ) u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .read_en    (beat.valid),
      .read_addr  (beat.pair),
      .row_start  (row_start),
      .bank       (beat.tag.bank),
      .write_data (chain[k - 1]),
      .read_data  (chain[k]),
      .half_width ({cfg[1].half_width[TEMPLATE_ROW], cfg[0].half_width[TEMPLATE_ROW]}),
      .chord      (slice_chord[k]),
      .bist       (bist),
      .bist_fail  (bist_fail[k - 1])
    );
  end

  // order chords by template row
  for (genvar j = 0; j < WINDOW_ROWS - 1; j++) begin : g_chord
    assign chord[j] = slice_chord[WINDOW_ROWS - 1 - j];
  end

  assign chord[WINDOW_ROWS - 1] = row0_chord;

  // step the beat to the box register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_step <= '0;
      for (int n = 1; n <= 9; n++) begin
        tag_step[n] <= '0;
      end
    end else begin
      valid_step  <= {valid_step[8:1], beat.valid};
      tag_step[1] <= beat.tag;
      for (int n = 2; n <= 9; n++) begin
        tag_step[n] <= tag_step[n - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_step[1] <= beat.pair;
    row_step[1]  <= beat.row;
    for (int n = 2; n <= 9; n++) begin
      pair_step[n] <= pair_step[n - 1];
      row_step[n]  <= row_step[n - 1];
    end
  end

  // look up the row enables one edge early
  // The bank select then leaves the masked adds of the chord tree. A bank
  // does not change while any beat that uses it is in flight, so the enables
  // of tag_step[4] still hold for the beat when it reaches tag_step[5].
  // At one lane lane B uses them a cycle later, after a cycle whose tag
  // belongs to no beat, so they load only with a beat and hold for lane B.
  always_ff @(posedge clk) begin
    if ((LANES == 2) || valid_step[4]) begin
      row_enable_step <= cfg[tag_step[4].bank].row_enable;
    end
  end

  chord_tree u_chord_tree (
    .clk        (clk),
    .chord      (chord),
    .row_enable (row_enable_step),
    .disk_sum   (disk_sum)
  );

  col_sum u_col_sum (
    .clk            (clk),
    .rst_n          (rst_n),
    .valid          (valid_step[2]),
    .pair           (pair_step[2]),
    .row            (row_step[2]),
    .newest         ({chain[0][27:16], chain[0][11:0]}),
    .oldest         ({chain[WINDOW_ROWS][27:16], chain[WINDOW_ROWS][11:0]}),
    .box_sum        (box_sum),
    .box_square_sum (box_square_sum),
    .bist           (bist),
    .bist_fail      (bist_fail[17:15])
  );

  assign unused_oldest_pad = ^{chain[WINDOW_ROWS][31:28], chain[WINDOW_ROWS][15:12], slice_chord[WINDOW_ROWS]};

  // register the box for the long wires to the back end
`ifdef ASSABET_ONE_LANE
  // One lane sends lane A at step 10 and lane B at step 11. The beat's tag,
  // pair and row load with lane A and hold for lane B, because the next beat
  // reaches step 9 no earlier than lane B's cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_valid  <= 1'b0;
      box_column <= 1'b0;
      box_tag    <= '0;
    end else begin
      box_valid  <= valid_step[9] || (box_valid && !box_column);
      box_column <= !valid_step[9];
      if (valid_step[9]) begin
        box_tag <= tag_step[9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_step[9]) begin
      box_pair   <= pair_step[9];
      box_row    <= row_step[9];
      box_scored <= {LANES{(pair_step[9] >= 8'd7) && (row_step[9] >= 11'd14)}};
    end
    box_disk_sum <= disk_sum;
  end

  assign box = '{
    valid:          box_valid,
    tag:            box_tag,
    pair:           box_pair,
    row:            box_row,
    column:         box_column,
    scored:         box_scored,
    disk_sum:       box_disk_sum,
    box_sum:        box_sum,
    box_square_sum: box_square_sum
  };
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_valid <= 1'b0;
      box_tag   <= '0;
    end else begin
      box_valid <= valid_step[9];
      box_tag   <= tag_step[9];
    end
  end

  always_ff @(posedge clk) begin
    box_pair     <= pair_step[9];
    box_row      <= row_step[9];
    box_scored   <= {LANES{(pair_step[9] >= 8'd7) && (row_step[9] >= 11'd14)}};
    box_disk_sum <= disk_sum;
  end

  assign box = '{
    valid:          box_valid,
    tag:            box_tag,
    pair:           box_pair,
    row:            box_row,
    scored:         box_scored,
    disk_sum:       box_disk_sum,
    box_sum:        box_sum,
    box_square_sum: box_square_sum
  };
`endif

  // check that every macro reads the pair of each beat, and every line buffer writes it two edges later
  for (genvar k = 1; k <= WINDOW_ROWS; k++) begin : g_lb_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((g_lb[k].u_slice.u_sram.read_en == beat.valid)
                && (!beat.valid || (g_lb[k].u_slice.u_sram.read_addr == beat.pair)))
          else $error("front_end: LB%0d missed the read of pair %0d", k, beat.pair);
        assert ((g_lb[k].u_slice.u_sram.write_en == valid_step[2])
                && (!valid_step[2] || (g_lb[k].u_slice.u_sram.write_addr == pair_step[2])))
          else $error("front_end: LB%0d missed the write of pair %0d", k, pair_step[2]);
      end
    end
  end

  // check that the early row enables match the bank of each beat in the chord tree
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!valid_step[5] || (row_enable_step == cfg[tag_step[5].bank].row_enable))
        else $error("front_end: bank %0d changed under frame %0d", tag_step[5].bank, tag_step[5].frame);
    end
  end
`ifdef ASSABET_ONE_LANE

  // check that beats come at least two cycles apart, and that lane B finds the enables of its beat
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat.valid && valid_step[1]))
        else $error("front_end: pair %0d accepted in the cycle after pair %0d", beat.pair, pair_step[1]);
      assert (!valid_step[6] || (row_enable_step == cfg[tag_step[6].bank].row_enable))
        else $error("front_end: bank %0d changed under lane B of frame %0d", tag_step[6].bank,
                    tag_step[6].frame);
    end
  end
`endif

  for (genvar k = 1; k <= 3; k++) begin : g_cs_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((u_col_sum.g_cs[k].u_sram.read_en == valid_step[4])
                && (!valid_step[4] || (u_col_sum.g_cs[k].u_sram.read_addr == pair_step[4])))
          else $error("front_end: CS%0d missed the read of pair %0d", k, pair_step[4]);
      end
    end
  end

endmodule
