// One tap of the filter tile: range weight, tap weight and product
module rgf_tile_tap (
  input  logic             difference_clock,
  input  logic             lookup_clock,
  input  logic             range_clock,
  input  logic             weight_clock,
  input  logic             product_clock,
  input  logic [15:0]      guidance,
  input  logic [15:0]      center_guidance,
  input  logic [15:0]      intensity,
  input  logic [3:0]       shift,
  input  logic [15:0]      overflow_mask,
  input  logic [15:0][7:0] base,
  input  logic [15:0][7:0] slope,
  input  logic             constant_guidance,
  input  logic [7:0]       spatial,
  output logic [7:0]       tap_weight,
  output logic [15:0]      tap_intensity,
  output logic [23:0]      product_sum,
  output logic [23:0]      product_carry
);

  logic [16:0] difference_up;
  logic [16:0] difference_down;
  logic [15:0] difference;
  logic [15:0] difference_q;
  logic [15:0] intensity_difference;

  logic [15:0] shifted;
  logic        overflow;
  logic [7:0]  level;
  logic [3:0]  segment;
  logic [7:0]  base_q;
  logic [7:0]  slope_q;
  logic [3:0]  fraction_q;
  logic [15:0] intensity_lookup;

  logic [13:0] mapped_scaled;
  logic [9:0]  mapped;
  logic [7:0]  range_d;
  logic [7:0]  range_q;
  logic [15:0] intensity_range;

  logic [15:0] weighted;
  logic [7:0]  weight_q;
  logic [15:0] intensity_weight;

  logic [7:0][23:0] partial;
  logic [23:0] first_sum;
  logic [23:0] first_carry;
  logic [23:0] second_sum;
  logic [23:0] second_carry;
  logic [23:0] third_sum;
  logic [23:0] third_carry;
  logic [23:0] fourth_sum;
  logic [23:0] fourth_carry;
  logic [23:0] fifth_sum;
  logic [23:0] fifth_carry;
  logic [23:0] sixth_sum;
  logic [23:0] sixth_carry;
  logic [23:0] product_sum_q;
  logic [23:0] product_carry_q;

  // Absolute difference
  assign difference_up = {1'b0, guidance} - {1'b0, center_guidance};
  assign difference_down = {1'b0, center_guidance} - {1'b0, guidance};
  assign difference = difference_up[16] ? difference_down[15:0] : difference_up[15:0];

  always_ff @(posedge difference_clock) begin
    difference_q <= difference;
    intensity_difference <= intensity;
  end

  // Shift, saturation and segment lookup
  assign shifted = difference_q >> shift;
  assign overflow = |(difference_q & overflow_mask);
  assign level = overflow ? 8'd255 : shifted[7:0];
  assign segment = level[7:4];

  always_ff @(posedge lookup_clock) begin
    base_q <= base[segment];
    slope_q <= slope[segment];
    fraction_q <= level[3:0];
    intensity_lookup <= intensity_difference;
  end

  // Piecewise-linear map
  // The base enters the sum at 16 times its value, which equals adding it
  // after the arithmetic shift because its low four bits are zero.
  assign mapped_scaled = $signed({2'b00, base_q, 4'b0000}) + $signed(slope_q) * $signed({1'b0, fraction_q});
  assign mapped = mapped_scaled[13:4];

  always_comb begin
    if (constant_guidance) begin
      range_d = 8'd255;
    end else if (mapped[9]) begin
      range_d = 8'd0;
    end else if (mapped[8]) begin
      range_d = 8'd255;
    end else begin
      range_d = mapped[7:0];
    end
  end

  always_ff @(posedge range_clock) begin
    range_q <= range_d;
    intensity_range <= intensity_lookup;
  end

  // Tap weight
  assign weighted = spatial * range_q + 16'd128;

  always_ff @(posedge weight_clock) begin
    weight_q <= weighted[15:8];
    intensity_weight <= intensity_range;
  end

  assign tap_weight = weight_q;
  assign tap_intensity = intensity_weight;

  // Product in carry-save form
  // The carry-propagate add is left to the window sum, which takes the two
  // rows of every tap in one tree.
  for (genvar b = 0; b < 8; b++) begin : g_partial
    assign partial[b] = weight_q[b] ? ({8'd0, intensity_weight} << b) : 24'd0;
  end

  rgf_tile_compressor #(.WIDTH(24)) u_first (
    .a    (partial[0]),
    .b    (partial[1]),
    .c    (partial[2]),
    .sum  (first_sum),
    .carry(first_carry)
  );

  rgf_tile_compressor #(.WIDTH(24)) u_second (
    .a    (partial[3]),
    .b    (partial[4]),
    .c    (partial[5]),
    .sum  (second_sum),
    .carry(second_carry)
  );

  rgf_tile_compressor #(.WIDTH(24)) u_third (
    .a    (first_sum),
    .b    (first_carry),
    .c    (second_sum),
    .sum  (third_sum),
    .carry(third_carry)
  );

  rgf_tile_compressor #(.WIDTH(24)) u_fourth (
    .a    (second_carry),
    .b    (partial[6]),
    .c    (partial[7]),
    .sum  (fourth_sum),
    .carry(fourth_carry)
  );

  rgf_tile_compressor #(.WIDTH(24)) u_fifth (
    .a    (third_sum),
    .b    (third_carry),
    .c    (fourth_sum),
    .sum  (fifth_sum),
    .carry(fifth_carry)
  );

  rgf_tile_compressor #(.WIDTH(24)) u_sixth (
    .a    (fifth_sum),
    .b    (fifth_carry),
    .c    (fourth_carry),
    .sum  (sixth_sum),
    .carry(sixth_carry)
  );

  always_ff @(posedge product_clock) begin
    product_sum_q <= sixth_sum;
    product_carry_q <= sixth_carry;
  end

  assign product_sum = product_sum_q;
  assign product_carry = product_carry_q;

endmodule
