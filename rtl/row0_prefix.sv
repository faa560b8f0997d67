// Arriving row prefix

module row0_prefix
  import assabet_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // accepted beat, from flops loaded at acceptance
  input  logic                                    valid,
  input  logic                                    row_start,
  input  logic                                    bank,
  input  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0]  pixel,

  // pixel word two edges after acceptance, written into LB1
  output logic [31:0]                             word,

  input  logic [1:0][2:0]                         half_width,
  output logic [LANES-1:0][15:0]                  chord
);

  logic                                   valid_d1;
  logic                                   valid_d2;
  logic                                   row_start_d1;
  logic                                   row_start_d2;
  logic                                   bank_d1;
  logic                                   bank_d2;
  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0] pixel_d1;
  logic [PIXEL_BITS:0]                    pixel_pair;

  // delay the beat to the line buffer read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
    end else begin
      valid_d1 <= valid;
      valid_d2 <= valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    row_start_d1 <= row_start;
    row_start_d2 <= row_start_d1;
    bank_d1      <= bank;
    bank_d2      <= bank_d1;
    pixel_d1     <= pixel;
    word         <= {4'd0, pixel_d1[1], 4'd0, pixel_d1[0]};
  end

  // add the pair beside the word
  // The sum is loaded at the same edge as the word, so the arriving pixels
  // still enter the prefix three edges after acceptance.
  always_ff @(posedge clk) begin
    pixel_pair <= {1'b0, pixel_d1[0]} + {1'b0, pixel_d1[1]};
  end

  row_chord u_row_chord (
    .clk        (clk),
    .valid      (valid_d2),
    .row_start  (row_start_d2),
    .pixel      (word[11:0]),
    .pixel_pair (pixel_pair),
    .half_width (half_width[bank_d2]),
    .chord      (chord)
  );

endmodule
