// Line buffer slice

module line_slice
  import assabet_pkg::*;
#(
  parameter int ROW = 1
)
(
  input  logic                    clk,
  input  logic                    rst_n,

  // read request of an accepted beat, from flops loaded at acceptance
  input  logic                    read_en,
  input  logic [7:0]              read_addr,
  input  logic                    row_start,
  input  logic                    bank,

  // line buffer chain
  input  logic [31:0]             write_data,
  output logic [31:0]             read_data,

  // chords of window row ROW
  input  logic [1:0][2:0]         half_width,
  output logic [LANES-1:0][15:0]  chord,

  input  bist_bus_t               bist,
  output logic                    bist_fail
);

  localparam bit HAS_CHORD = ROW < WINDOW_ROWS;

  logic       read_en_d1;
  logic       write_en;
  logic [7:0] read_addr_d1;
  logic [7:0] write_addr;

  // delay the request to the write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en_d1 <= 1'b0;
      write_en   <= 1'b0;
    end else begin
      read_en_d1 <= read_en;
      write_en   <= read_en_d1;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_d1 <= read_addr;
    write_addr   <= read_addr_d1;
  end

  sram_2p_256x32 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .bist       (bist),
    .bist_fail  (bist_fail)
  );

  if (HAS_CHORD) begin : g_chord
    logic row_start_d1;
    logic row_start_d2;
    logic bank_d1;
    logic bank_d2;

    // align beat flags with the read data
    always_ff @(posedge clk) begin
      row_start_d1 <= row_start;
      row_start_d2 <= row_start_d1;
      bank_d1      <= bank;
      bank_d2      <= bank_d1;
    end

    row_chord u_row_chord (
      .clk        (clk),
      .valid      (write_en),
      .row_start  (row_start_d2),
      .pixel      (read_data[11:0]),
      .pixel_pair ({1'b0, read_data[11:0]} + {1'b0, read_data[27:16]}),
      .half_width (half_width[bank_d2]),
      .chord      (chord)
    );
  end else begin : g_oldest
    // The oldest row leaves the window and only feeds the column sums.
    logic unused_chord_inputs;

    assign unused_chord_inputs = ^{row_start, bank, half_width};
    assign chord = '0;
  end

endmodule
