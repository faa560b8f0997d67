// Two-stage pixel squarer

module pixel_square
  import assabet_pkg::*;
(
  input  logic                   clk,
  input  logic [PIXEL_BITS-1:0]  pixel,
  output logic [23:0]            square
);

  logic [7:0]  high_square;
  logic [11:0] middle;
  logic [15:0] low_square;

  // form partial products of the 4-bit and 8-bit halves
  always_ff @(posedge clk) begin
    high_square <= pixel[11:8] * pixel[11:8];
    middle      <= pixel[11:8] * pixel[7:0];
    low_square  <= pixel[7:0] * pixel[7:0];
  end

  // add the doubled middle term
  always_ff @(posedge clk) begin
    square <= {high_square, low_square} + {3'd0, middle, 9'd0};
  end

endmodule
