// Two-port SRAM wrapper with BIST access

module sram_2p_256x32
  import assabet_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // port A writes
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  // port B reads; read_data is captured two edges after read_addr is loaded
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  // memory BIST
  input  bist_bus_t   bist,
  output logic        bist_fail
);

  logic        macro_write;
  logic [7:0]  macro_write_addr;
  logic [31:0] macro_write_data;
  logic        macro_read;
  logic [7:0]  macro_read_addr;
  logic [31:0] macro_read_data;
  logic [31:0] unused_a_dout;

  // select the BIST controller or the function
  assign macro_write      = bist.active ? bist.write      : write_en;
  assign macro_write_addr = bist.active ? bist.write_addr : write_addr;
  assign macro_write_data = bist.active ? bist.write_data : write_data;
  assign macro_read       = bist.active ? bist.read       : read_en;
  assign macro_read_addr  = bist.active ? bist.read_addr  : read_addr;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_write),
    .A_WEN       (macro_write),
    .A_REN       (1'b0),
    .A_ADDR      (macro_write_addr),
    .A_DIN       (macro_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (macro_read),
    .B_WEN       (1'b0),
    .B_REN       (macro_read),
    .B_ADDR      (macro_read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // capture read data at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // compare under BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (bist.compare && (read_data != bist.expect_data)) begin
      bist_fail <= 1'b1;
    end
  end

  // The kit's model returns the old word when both ports address one word
  // in one cycle, while the macro does not define the result, so flag it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(macro_write && macro_read && (macro_write_addr == macro_read_addr)))
        else $error("sram_2p_256x32: both ports on word %0d in one cycle", macro_write_addr);
    end
  end

endmodule
