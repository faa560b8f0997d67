// Column sums and box sums

module col_sum
  import assabet_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // beat two edges after acceptance, with row 0 and LB15 pixels
  input  logic                                    valid,
  input  logic [7:0]                              pair,
  input  logic [10:0]                             row,
  input  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0]  newest,
  input  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0]  oldest,

  // box sums eight edges later, at one lane lane A's and then lane B's
  output logic [LANES-1:0][19:0]                  box_sum,
  output logic [LANES-1:0][31:0]                  box_square_sum,

  input  bist_bus_t                               bist,
  output logic [2:0]                              bist_fail
);

  // control steps, numbered by edges after the inputs
  logic [6:1]  valid_step;
  logic [6:1]  row_start_step;
  logic [4:1]  first_row_step;
  logic [7:0]  pair_step [1:3];

  // memory ports
  logic        read_en;
  logic [7:0]  read_addr;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] read_data  [3];
  logic [31:0] write_data [3];

  // column update
  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0] newest_q;
  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0] oldest_q;
  logic [BEAT_PIXELS-1:0][23:0]           newest_square;
  logic [BEAT_PIXELS-1:0][23:0]           oldest_square;
  logic [BEAT_PIXELS-1:0][15:0]           delta [2:4];
  logic [BEAT_PIXELS-1:0][27:0]           square_delta;
  logic [BEAT_PIXELS-1:0][15:0]           column_old;
  logic [BEAT_PIXELS-1:0][27:0]           column_square_old;
  logic [BEAT_PIXELS-1:0][15:0]           column_new;
  logic [BEAT_PIXELS-1:0][27:0]           column_square_new;
  logic [BEAT_PIXELS-1:0][15:0]           column;
  logic [BEAT_PIXELS-1:0][27:0]           column_square;

  // sliding box sums
  logic [15:0] even_sum;
  logic [16:0] pair_sum;
  logic [27:0] even_square;
  logic [28:0] pair_square;
  logic [19:0] sum_prefix    [17];
  logic [31:0] square_prefix [17];
  logic [19:0] sum_base;
  logic [31:0] square_base;
  logic        unused_read_pad;

  // step the control flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_step <= '0;
      read_en    <= 1'b0;
      write_en   <= 1'b0;
    end else begin
      valid_step <= {valid_step[5:1], valid};
      read_en    <= valid_step[1];
      write_en   <= valid_step[3];
    end
  end

  always_ff @(posedge clk) begin
    row_start_step <= {row_start_step[5:1], pair == 8'd0};
    first_row_step <= {first_row_step[3:1], row == 11'd0};
    pair_step[1]   <= pair;
    pair_step[2]   <= pair_step[1];
    pair_step[3]   <= pair_step[2];
    read_addr      <= pair_step[1];
    write_addr     <= pair_step[3];
  end

  // land the pixels, dropping row -15 until the frame has 15 rows
  always_ff @(posedge clk) begin
    newest_q <= newest;
    oldest_q <= (row >= 11'd15) ? oldest : '0;
  end

  // form the changes of C1 and C2
  for (genvar l = 0; l < BEAT_PIXELS; l++) begin : g_lane
    pixel_square u_newest_square (
      .clk    (clk),
      .pixel  (newest_q[l]),
      .square (newest_square[l])
    );

    pixel_square u_oldest_square (
      .clk    (clk),
      .pixel  (oldest_q[l]),
      .square (oldest_square[l])
    );
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < BEAT_PIXELS; l++) begin
      delta[2][l]     <= {4'd0, newest_q[l]} - {4'd0, oldest_q[l]};
      delta[3][l]     <= delta[2][l];
      delta[4][l]     <= delta[3][l];
      square_delta[l] <= {4'd0, newest_square[l]} - {4'd0, oldest_square[l]};
    end
  end

  // read C1 and C2 of the pair
  for (genvar k = 1; k <= 3; k++) begin : g_cs
    sram_2p_256x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data[k - 1]),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (read_data[k - 1]),
      .bist       (bist),
      .bist_fail  (bist_fail[k - 1])
    );
  end

  assign column_old[0]        = read_data[0][15:0];
  assign column_old[1]        = read_data[0][31:16];
  assign column_square_old[0] = read_data[1][27:0];
  assign column_square_old[1] = read_data[2][27:0];
  assign unused_read_pad      = ^{read_data[1][31:28], read_data[2][31:28]};

  // update in the cycle after capture, so each word is written two edges after its read
  // Frame row 0 ignores the read, which rebuilds the sums whatever the memories held.
  // The choice follows the adders, so first_row_step stays off the carry chains.
  always_comb begin
    for (int l = 0; l < BEAT_PIXELS; l++) begin
      column_new[l]        = first_row_step[4] ? delta[4][l] : column_old[l] + delta[4][l];
      column_square_new[l] = first_row_step[4] ? square_delta[l] : column_square_old[l] + square_delta[l];
    end
  end

  assign write_data[0] = {column_new[1], column_new[0]};
  assign write_data[1] = {4'd0, column_square_new[0]};
  assign write_data[2] = {4'd0, column_square_new[1]};

  always_ff @(posedge clk) begin
    column        <= column_new;
    column_square <= column_square_new;
  end

  // pre-add the pair to keep the prefix loop at two inputs
  always_ff @(posedge clk) begin
    even_sum    <= column[0];
    pair_sum    <= {1'b0, column[0]} + {1'b0, column[1]};
    even_square <= column_square[0];
    pair_square <= {1'b0, column_square[0]} + {1'b0, column_square[1]};
  end

  // run the prefixes along the row, modulo 2^20 and 2^32
  // Restart at each row for the same reason as the row prefixes, keeping Q(-1) = 0.
  assign sum_base    = row_start_step[6] ? 20'd0 : sum_prefix[16];
  assign square_base = row_start_step[6] ? 32'd0 : square_prefix[16];

  always_ff @(posedge clk) begin
    if (valid_step[6]) begin
      for (int i = 0; i < 14; i++) begin
        sum_prefix[i]    <= sum_prefix[i + 2];
        square_prefix[i] <= square_prefix[i + 2];
      end
      sum_prefix[14]    <= sum_base;
      sum_prefix[15]    <= sum_base + {4'd0, even_sum};
      sum_prefix[16]    <= sum_base + {3'd0, pair_sum};
      square_prefix[14] <= square_base;
      square_prefix[15] <= square_base + {4'd0, even_square};
      square_prefix[16] <= square_base + {3'd0, pair_square};
    end
  end

  // take the 15-column differences
`ifdef ASSABET_ONE_LANE
  // One lane takes lane A in the first cycle after the prefix update and lane
  // B, one prefix further on, in the second. The next beat updates the
  // prefixes no earlier than the edge that loads lane B.
  logic phase;

  always_ff @(posedge clk) begin
    phase <= !valid_step[6];
  end

  always_ff @(posedge clk) begin
    box_sum[0]        <= (phase ? sum_prefix[16] : sum_prefix[15]) - (phase ? sum_prefix[1] : sum_prefix[0]);
    box_square_sum[0] <= (phase ? square_prefix[16] : square_prefix[15])
                       - (phase ? square_prefix[1] : square_prefix[0]);
  end
`else
  always_ff @(posedge clk) begin
    box_sum[0]        <= sum_prefix[15] - sum_prefix[0];
    box_sum[1]        <= sum_prefix[16] - sum_prefix[1];
    box_square_sum[0] <= square_prefix[15] - square_prefix[0];
    box_square_sum[1] <= square_prefix[16] - square_prefix[1];
  end
`endif

  // check that a write never meets a read of its word
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_en && read_en && (write_addr == read_addr)))
        else $error("col_sum: write and read of word %0d in one cycle", write_addr);
      assert (write_en == $past(read_en, 2) && (!write_en || (write_addr == $past(read_addr, 2))))
        else $error("col_sum: word %0d not written two edges after its read", write_addr);
    end
  end

endmodule
