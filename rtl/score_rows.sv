// Score row buffers

module score_rows
  import assabet_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0][15:0] threshold,

  input  logic             in_valid,
  input  tag_t             in_tag,
  input  logic [7:0]       in_pair,
  input  logic [10:0]      in_row,
  input  logic [1:0][15:0] in_score,

  output logic             valid,
  output tag_t             tag,
  output logic [7:0]       pair,
  output logic [10:0]      row,
  output logic [1:0][15:0] below,
  output logic [1:0][15:0] middle,
  output logic [1:0][15:0] above,
  output logic [15:0]      selected_threshold,

  input  bist_bus_t        bist,
  output logic [1:0]       bist_fail
);

  // read the beat's pair
  logic             read_en;
  logic [7:0]       read_addr;
  tag_t             s0_tag;
  logic [10:0]      s0_row;
  logic [1:0][15:0] s0_score;

  logic             s1_valid;
  tag_t             s1_tag;
  logic [7:0]       s1_pair;
  logic [10:0]      s1_row;
  logic [1:0][15:0] s1_score;

  logic             s2_valid;
  tag_t             s2_tag;
  logic [7:0]       s2_pair;
  logic [10:0]      s2_row;
  logic [1:0][15:0] s2_score;
  logic [15:0]      s2_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en  <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      read_en  <= in_valid;
      s1_valid <= read_en;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= in_pair;
    s0_tag    <= in_tag;
    s0_row    <= in_row;
    s0_score  <= in_score;

    s1_tag    <= s0_tag;
    s1_pair   <= read_addr;
    s1_row    <= s0_row;
    s1_score  <= s0_score;

    s2_tag    <= s1_tag;
    s2_pair   <= s1_pair;
    s2_row    <= s1_row;
    s2_score  <= s1_score;

    // Select the threshold by the bank of the beat in s1, a cycle before the
    // peak test uses it, to keep the bank's mux off the compare.
    s2_threshold <= threshold[s1_tag.bank];
  end

  // keep rows y - 1 and y - 2
  logic [31:0] sr1_read_data;
  logic [31:0] sr2_read_data;

  for (genvar k = 1; k <= 2; k++) begin : g_sr
    logic [31:0] write_data;
    logic [31:0] read_data;

    if (k == 1) begin : g_new_row
      assign write_data = s2_score;
    end else begin : g_chain
      assign write_data = sr1_read_data;
    end

    sram_2p_256x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .write_en   (s2_valid),
      .write_addr (s2_pair),
      .write_data (write_data),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (read_data),
      .bist       (bist),
      .bist_fail  (bist_fail[k-1])
    );
  end

  assign sr1_read_data = g_sr[1].read_data;
  assign sr2_read_data = g_sr[2].read_data;

  // pass the rows on
  assign valid  = s2_valid;
  assign tag    = s2_tag;
  assign pair   = s2_pair;
  assign row    = s2_row;
  assign below  = s2_score;
  assign middle = sr1_read_data;
  assign above  = sr2_read_data;

  assign selected_threshold = s2_threshold;

  // check the read and write of every beat
  logic [2:0] expect_valid;
  logic [7:0] expect_pair [3];

  always_ff @(posedge clk) begin
    expect_pair[0] <= in_pair;
    expect_pair[1] <= expect_pair[0];
    expect_pair[2] <= expect_pair[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid <= '0;
    end else begin
      expect_valid <= {expect_valid[1:0], in_valid};

      assert (read_en == expect_valid[0] && (!read_en || read_addr == expect_pair[0]))
        else $error("score_rows: beat did not read its pair");
      assert (s2_valid == expect_valid[2] && (!s2_valid || s2_pair == expect_pair[2]))
        else $error("score_rows: beat did not write its pair two edges after the read");
      assert (!s2_valid || s2_threshold == threshold[s2_tag.bank])
        else $error("score_rows: threshold bank changed under a beat in flight");
    end
  end

endmodule
