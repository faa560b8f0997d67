// Normalizer lane

module normalizer (
  input  logic             clk,
  input  logic [15:0]      area_ratio,
  input  logic [31:0]      var_floor,
  input  logic             scored,
  input  logic [19:0]      disk_sum,
  input  logic [19:0]      box_sum,
  input  logic [31:0]      box_square_sum,
  output logic             negative,
  output logic             blank,
  output logic [39:0]      square,
  output logic [39:0]      variance
);

  // form the byte products
  logic        s1_scored;
  logic [19:0] s1_disk_sum;
  logic [15:0] s1_area_low_box_low;
  logic [15:0] s1_area_low_box_middle;
  logic [11:0] s1_area_low_box_high;
  logic [15:0] s1_area_high_box_low;
  logic [15:0] s1_area_high_box_middle;
  logic [11:0] s1_area_high_box_high;
  logic [15:0] s1_box_low_low;
  logic [15:0] s1_box_middle_middle;
  logic [7:0]  s1_box_high_high;
  logic [15:0] s1_box_low_middle;
  logic [11:0] s1_box_low_high;
  logic [11:0] s1_box_middle_high;
  logic [35:0] s1_square_sum_15;

  logic [7:0]  area_low;
  logic [7:0]  area_high;
  logic [7:0]  box_low;
  logic [7:0]  box_middle;
  logic [3:0]  box_high;

  // The back end selects area_ratio by the beat's bank a cycle ahead, so
  // that no bank mux sits in front of the area products.
  assign area_low   = area_ratio[7:0];
  assign area_high  = area_ratio[15:8];
  assign box_low    = box_sum[7:0];
  assign box_middle = box_sum[15:8];
  assign box_high   = box_sum[19:16];

  always_ff @(posedge clk) begin
    s1_scored   <= scored;
    s1_disk_sum <= disk_sum;

    // Add the rounding constant 2^15 of a x B1 here, as 2^7 in the
    // product of weight 2^8, to keep it out of the later adds.
    s1_area_low_box_low     <= 16'(area_low) * 16'(box_low);
    s1_area_low_box_middle  <= 16'(area_low) * 16'(box_middle);
    s1_area_low_box_high    <= 12'(area_low) * 12'(box_high);
    s1_area_high_box_low    <= 16'(area_high) * 16'(box_low) + 16'd128;
    s1_area_high_box_middle <= 16'(area_high) * 16'(box_middle);
    s1_area_high_box_high   <= 12'(area_high) * 12'(box_high);

    s1_box_low_low       <= 16'(box_low) * 16'(box_low);
    s1_box_middle_middle <= 16'(box_middle) * 16'(box_middle);
    s1_box_high_high     <= 8'(box_high) * 8'(box_high);
    s1_box_low_middle    <= 16'(box_low) * 16'(box_middle);
    s1_box_low_high      <= 12'(box_low) * 12'(box_high);
    s1_box_middle_high   <= 12'(box_middle) * 12'(box_high);

    s1_square_sum_15 <= {box_square_sum, 4'd0} - 36'(box_square_sum);
  end

  // add the first partial sums
  logic        s2_scored;
  logic [19:0] s2_disk_sum;
  logic [27:0] s2_area_low_product;
  logic [27:0] s2_area_high_product;
  logic [39:0] s2_box_square_partial;
  logic [11:0] s2_box_low_high;
  logic [39:0] s2_square_sum_225;

  always_ff @(posedge clk) begin
    s2_scored   <= s1_scored;
    s2_disk_sum <= s1_disk_sum;

    // form a_low x B1 and a_high x B1
    s2_area_low_product  <= {s1_area_low_box_high, s1_area_low_box_low}
                          + {4'd0, s1_area_low_box_middle, 8'd0};
    s2_area_high_product <= {s1_area_high_box_high, s1_area_high_box_low}
                          + {4'd0, s1_area_high_box_middle, 8'd0};

    // add the square terms that do not overlap
    s2_box_square_partial <= {s1_box_high_high, s1_box_middle_middle, s1_box_low_low}
                           + {3'd0, s1_box_middle_high, s1_box_low_middle, 9'd0};
    s2_box_low_high       <= s1_box_low_high;

    s2_square_sum_225 <= {s1_square_sum_15, 4'd0} - 40'(s1_square_sum_15);
  end

  // round the mean term
  logic        s3_scored;
  logic [19:0] s3_disk_sum;
  logic [19:0] s3_mean_term;
  logic [39:0] s3_box_square;
  logic [39:0] s3_square_sum_225;

  always_ff @(posedge clk) begin
    s3_scored         <= s2_scored;
    s3_disk_sum       <= s2_disk_sum;
    s3_mean_term      <= 20'(({8'd0, s2_area_low_product} + {s2_area_high_product, 8'd0}) >> 16);
    s3_box_square     <= s2_box_square_partial + {11'd0, s2_box_low_high, 17'd0};
    s3_square_sum_225 <= s2_square_sum_225;
  end

  // take |D| and V
  logic [20:0] difference;
  logic [19:0] negated_difference;

  logic        s4_scored;
  logic        s4_negative;
  logic [19:0] s4_magnitude;
  logic [39:0] s4_variance;

  assign difference         = {1'b0, s3_disk_sum} - {1'b0, s3_mean_term};
  assign negated_difference = s3_mean_term - s3_disk_sum;

  always_ff @(posedge clk) begin
    s4_scored    <= s3_scored;
    s4_negative  <= difference[20];
    s4_magnitude <= difference[20] ? negated_difference : difference[19:0];
    s4_variance  <= s3_square_sum_225 - s3_box_square;
  end

  // apply the floor, split |D|
  logic [7:0]  magnitude_low;
  logic [7:0]  magnitude_middle;
  logic [3:0]  magnitude_high;

  logic        s5_negative;
  logic        s5_blank;
  logic [39:0] s5_variance;
  logic [15:0] s5_low_low;
  logic [15:0] s5_middle_middle;
  logic [7:0]  s5_high_high;
  logic [15:0] s5_low_middle;
  logic [11:0] s5_low_high;
  logic [11:0] s5_middle_high;

  assign magnitude_low    = s4_magnitude[7:0];
  assign magnitude_middle = s4_magnitude[15:8];
  assign magnitude_high   = s4_magnitude[19:16];

  always_ff @(posedge clk) begin
    s5_negative <= s4_negative;
    // The back end selects var_floor by the bank of the beat in s4 a cycle
    // ahead, so that no bank mux sits in front of the compare.
    s5_blank    <= !s4_scored || (s4_variance <= {8'd0, var_floor});
    s5_variance <= s4_variance;

    s5_low_low       <= 16'(magnitude_low) * 16'(magnitude_low);
    s5_middle_middle <= 16'(magnitude_middle) * 16'(magnitude_middle);
    s5_high_high     <= 8'(magnitude_high) * 8'(magnitude_high);
    s5_low_middle    <= 16'(magnitude_low) * 16'(magnitude_middle);
    s5_low_high      <= 12'(magnitude_low) * 12'(magnitude_high);
    s5_middle_high   <= 12'(magnitude_middle) * 12'(magnitude_high);
  end

  // add the first D^2 terms
  logic        s6_negative;
  logic        s6_blank;
  logic [39:0] s6_variance;
  logic [39:0] s6_square_partial;
  logic [11:0] s6_low_high;

  always_ff @(posedge clk) begin
    s6_negative       <= s5_negative;
    s6_blank          <= s5_blank;
    s6_variance       <= s5_variance;
    s6_square_partial <= {s5_high_high, s5_middle_middle, s5_low_low}
                       + {3'd0, s5_middle_high, s5_low_middle, 9'd0};
    s6_low_high       <= s5_low_high;
  end

  // finish D^2
  always_ff @(posedge clk) begin
    negative <= s6_negative;
    blank    <= s6_blank;
    variance <= s6_variance;
    square   <= s6_square_partial + {11'd0, s6_low_high, 17'd0};
  end

endmodule
