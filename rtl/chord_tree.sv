// Masked chord adder tree

module chord_tree
  import assabet_pkg::*;
(
  input  logic                                     clk,

  // chords of template rows 0 to 14 and the enables of their bank
  input  logic [WINDOW_ROWS-1:0][LANES-1:0][15:0]  chord,
  input  logic [WINDOW_ROWS-1:0]                   row_enable,

  // disk sums four edges later
  output logic [LANES-1:0][19:0]                   disk_sum
);

  logic [LANES-1:0][7:0][16:0] level1;
  logic [LANES-1:0][3:0][17:0] level2;
  logic [LANES-1:0][1:0][18:0] level3;

  // mask disabled rows and add pairs
  // The mask and the tree that widens one bit a level follow the integrator in
  // "A 128-bit microprocessor compatible programmable correlator chip for use in
  // synchronous communication", section "Design of the chip".
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 7; i++) begin
        level1[l][i] <= (row_enable[2 * i] ? {1'b0, chord[2 * i][l]} : 17'd0)
                      + (row_enable[2 * i + 1] ? {1'b0, chord[2 * i + 1][l]} : 17'd0);
      end
      level1[l][7] <= row_enable[14] ? {1'b0, chord[14][l]} : 17'd0;
    end
  end

  // add the next levels
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 4; i++) begin
        level2[l][i] <= {1'b0, level1[l][2 * i]} + {1'b0, level1[l][2 * i + 1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 2; i++) begin
        level3[l][i] <= {1'b0, level2[l][2 * i]} + {1'b0, level2[l][2 * i + 1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      disk_sum[l] <= {1'b0, level3[l][0]} + {1'b0, level3[l][1]};
    end
  end

endmodule
