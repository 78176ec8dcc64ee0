// Rolling-guidance filter tile
// A window row enters every cycle, and its five taps go through the
// difference, segment lookup, range weight, tap weight and product stages
// before the row is added into the window sums, kept in carry-save form. Two
// dividers take alternate windows, so each has ten cycles for its sixteen
// quotient bits. Every stage that reads the pass table picks the copy by bit 0
// of the row's pass tag.
module rgf_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        win_wake,
  input  logic        win_valid,
  input  logic [1:0]  win_pass,
  input  logic [2:0]  win_row,
  input  logic [79:0] win_i,
  input  logic [79:0] win_g,
  input  logic [15:0] center_g,
  input  logic        tbl_we,
  input  logic        tbl_copy,
  input  logic [3:0]  tbl_addr,
  input  logic [31:0] tbl_data,
  output logic        pix_valid,
  output logic [1:0]  pix_pass,
  output logic [15:0] pix_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // Spatial class of a tap from its column (0 to 4) and row distance (0 to 2)
  function automatic logic [2:0] spatial_class(input int column, input logic [1:0] distance);
    int offset;
    offset = (column < 2) ? 2 - column : column - 2;
    case (offset)
      0: spatial_class = (distance == 2'd0) ? 3'd0 : (distance == 2'd1) ? 3'd1 : 3'd3;
      1: spatial_class = (distance == 2'd0) ? 3'd1 : (distance == 2'd1) ? 3'd2 : 3'd4;
      default: spatial_class = (distance == 2'd0) ? 3'd3 : (distance == 2'd1) ? 3'd4 : 3'd5;
    endcase
  endfunction

  logic reset_q;
  logic wake_q;
  logic input_valid_q;
  logic table_write_q;
  logic root_enable;
  logic root_clock;

  logic [1:0]  input_pass_q;
  logic [2:0]  input_row_q;
  logic [79:0] input_intensity_q;
  logic [79:0] input_guidance_q;
  logic [15:0] input_center_q;

  logic        table_copy_q;
  logic [3:0]  table_address_q;
  logic [31:0] table_data_q;

  logic [1:0][3:0]       table_shift;
  logic [1:0][5:0][7:0]  table_spatial;
  logic [1:0][15:0][7:0] table_base;
  logic [1:0][15:0][7:0] table_slope;
  logic [1:0][15:0]      table_overflow_mask;

  logic        difference_clock;
  logic        difference_valid_q;
  logic [1:0]  difference_pass_q;
  logic        difference_first_q;
  logic        difference_last_q;
  logic [1:0]  difference_distance_q;
  logic [3:0]  difference_shift_q;
  logic [15:0] difference_overflow_mask_q;

  logic       lookup_clock;
  logic       lookup_valid_q;
  logic [1:0] lookup_pass_q;
  logic       lookup_first_q;
  logic       lookup_last_q;
  logic [1:0] lookup_distance_q;

  logic       range_clock;
  logic       range_valid_q;
  logic [1:0] range_pass_q;
  logic       range_first_q;
  logic       range_last_q;
  logic [4:0][7:0] range_spatial_q;

  logic        weight_clock;
  logic        weight_valid_q;
  logic [1:0]  weight_pass_q;
  logic        weight_first_q;
  logic        weight_last_q;

  logic        product_clock;
  logic        product_valid_q;
  logic [1:0]  product_pass_q;
  logic        product_first_q;
  logic        product_last_q;
  logic [15:0] product_center_q;
  logic [10:0] product_weight_sum_q;

  logic [1:0]       row_distance;
  logic [3:0]       active_shift;
  logic [15:0]      active_overflow_mask;
  logic [15:0][7:0] active_base;
  logic [15:0][7:0] active_slope;
  logic [5:0][7:0]  active_spatial;
  logic             constant_guidance;
  logic [4:0][7:0]  tap_spatial;
  logic [4:0][7:0]  tap_weight;
  logic [4:0][15:0] tap_intensity;
  logic [4:0][23:0] tap_product_sum;
  logic [4:0][23:0] tap_product_carry;
  logic [10:0]      weight_sum;

  logic              sum_clock;
  logic              window_done_q;
  logic [11:0][28:0] tree_row;
  logic [3:0][28:0]  tree_one_sum;
  logic [3:0][28:0]  tree_one_carry;
  logic [1:0][28:0]  tree_two_sum;
  logic [1:0][28:0]  tree_two_carry;
  logic [1:0][28:0]  tree_three_sum;
  logic [1:0][28:0]  tree_three_carry;
  logic [28:0]       tree_four_sum;
  logic [28:0]       tree_four_carry;
  logic [28:0]       tree_five_sum;
  logic [28:0]       tree_five_carry;
  logic [28:0]       window_product_sum_q;
  logic [28:0]       window_product_carry_q;
  logic [12:0]       window_weight_sum_q;
  logic [15:0]       window_center_q;
  logic [1:0]        window_pass_q;

  logic        weight_sum_zero;
  logic [29:0] numerator_sum;
  logic [29:0] numerator_carry;
  logic [29:0] numerator;
  logic [13:0] denominator;
  logic        divider_turn_q;
  logic        load_a;
  logic        load_b;
  logic        busy_a;
  logic        busy_b;
  logic        ready_a;
  logic        ready_b;
  logic [15:0] quotient_a;
  logic [15:0] quotient_b;
  logic [1:0]  pass_a;
  logic [1:0]  pass_b;

  logic        output_clock;
  logic        output_valid_q;
  logic [1:0]  output_pass_q;
  logic [15:0] output_data_q;

  // Ungated flops
  // Only the reset, the wake level and the two strobes see every clock edge.
  // The strobes are reset from the port rather than from reset_q, so the
  // tile takes a row or table word in the first cycle after rst_n rises.
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      table_write_q <= 1'b0;
    end else begin
      input_valid_q <= win_valid;
      table_write_q <= tbl_we;
    end
  end

  // Root clock gate
  // The top raises win_wake at least two cycles ahead of the first row or
  // table word and holds it until the last result has left. The enable then
  // comes from a flop of the free clock, because the gate is clocked near the
  // top of the tree and a port could not reach it in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_q <= 1'b0;
    end else begin
      wake_q <= win_wake;
    end
  end

  always @(posedge clk) begin
    if (reset_q && !wake_q) begin
      strobe_while_asleep: assert (!(win_valid || tbl_we));
      asleep_with_work: assert (!(input_valid_q || table_write_q || difference_valid_q
                                  || lookup_valid_q || range_valid_q || weight_valid_q
                                  || product_valid_q || window_done_q || busy_a || busy_b
                                  || ready_a || ready_b || output_valid_q));
    end
  end

  assign root_enable = wake_q;

  rgf_clock_gate u_root_gate (
    .clk      (clk),
    .enable   (root_enable),
    .rst_n    (reset_q),
    .test_mode(test_mode),
    .gclk     (root_clock)
  );

  // Input registers
  // No port drives a clock gate enable here. A gate is clocked well ahead of
  // the registers behind it, and the port budgets count from those
  // registers, so the row and table registers hold by their D inputs.
  always_ff @(posedge root_clock) begin
    if (win_valid) begin
      input_pass_q <= win_pass;
      input_row_q <= win_row;
      input_intensity_q <= win_i;
      input_guidance_q <= win_g;
      input_center_q <= center_g;
    end
  end

  always_ff @(posedge root_clock) begin
    if (tbl_we) begin
      table_copy_q <= tbl_copy;
      table_address_q <= tbl_addr;
      table_data_q <= tbl_data;
    end
  end

  // Pass tables
  rgf_tile_table u_table (
    .clk      (root_clock),
    .rst_n    (reset_q),
    .test_mode(test_mode),
    .write    (table_write_q),
    .copy     (table_copy_q),
    .address  (table_address_q),
    .data     (table_data_q),
    .shift    (table_shift),
    .spatial  (table_spatial),
    .base     (table_base),
    .slope    (table_slope)
  );

  // A copy is refilled only after its last row has passed the tap weight
  // stage. A write during that time would give the row fields of two tables.
  always @(posedge clk) begin
    if (reset_q && table_write_q) begin
      assert (!(input_valid_q && input_pass_q[0] == table_copy_q));
      assert (!(difference_valid_q && difference_pass_q[0] == table_copy_q));
      assert (!(lookup_valid_q && lookup_pass_q[0] == table_copy_q));
      assert (!(range_valid_q && range_pass_q[0] == table_copy_q));
    end
  end

  // Levels above 255 saturate, which is any difference bit at 8 + shift or above
  for (genvar c = 0; c < 2; c++) begin : g_mask
    assign table_overflow_mask[c] = 16'hffff << ({1'b0, table_shift[c]} + 5'd8);
  end

  // Stage controls and table copies
  // The shift is picked and registered with the difference stage, which
  // keeps the copy selection off the shift and segment lookup path.
  assign row_distance = (input_row_q == 3'd0) ? 2'd0 :
                        (input_row_q == 3'd2 || input_row_q == 3'd3) ? 2'd1 : 2'd2;

  assign active_shift = table_shift[input_pass_q[0]];
  assign active_overflow_mask = table_overflow_mask[input_pass_q[0]];
  assign active_base = table_base[difference_pass_q[0]];
  assign active_slope = table_slope[difference_pass_q[0]];
  assign constant_guidance = lookup_pass_q == 2'd0;
  assign active_spatial = table_spatial[lookup_pass_q[0]];

  always_ff @(posedge root_clock) begin
    if (!reset_q) begin
      difference_valid_q <= 1'b0;
      lookup_valid_q <= 1'b0;
      range_valid_q <= 1'b0;
      weight_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      difference_valid_q <= input_valid_q;
      lookup_valid_q <= difference_valid_q;
      range_valid_q <= lookup_valid_q;
      weight_valid_q <= range_valid_q;
      product_valid_q <= weight_valid_q;
    end
  end

  rgf_clock_gate u_difference_gate (
    .clk      (root_clock),
    .enable   (input_valid_q),
    .rst_n    (reset_q),
    .test_mode(test_mode),
    .gclk     (difference_clock)
  );

  rgf_clock_gate u_lookup_gate (
    .clk      (root_clock),
    .enable   (difference_valid_q),
    .rst_n    (reset_q),
    .test_mode(test_mode),
    .gclk     (lookup_clock)
  );

  rgf_clock_gate u_range_gate (
    .clk      (root_clock),
    .enable   (lookup_valid_q),
    .rst_n    (reset_q),
    .test_mode(test_mode),
    .gclk     (range_clock)
  );

  rgf_clock_gate u_weight_gate (
    .clk      (root_clock),
    .enable   (range_valid_q),
    .rst_n    (reset_q),
    .test_mode(test_mode),
    .gclk     (weight_clock)
  );

  rgf_clock_gate u_product_gate (
    .clk      (root_clock),
    .enable   (weight_valid_q),
    .rst_n    (reset_q),
    .test_mode(test_mode),
    .gclk     (product_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference_pass_q <= input_pass_q;
    difference_first_q <= input_row_q == 3'd0;
    difference_last_q <= input_row_q == 3'd4;
    difference_distance_q <= row_distance;
    difference_shift_q <= active_shift;
    difference_overflow_mask_q <= active_overflow_mask;
  end

  always_ff @(posedge lookup_clock) begin
    lookup_pass_q <= difference_pass_q;
    lookup_first_q <= difference_first_q;
    lookup_last_q <= difference_last_q;
    lookup_distance_q <= difference_distance_q;
  end

  always_ff @(posedge range_clock) begin
    range_pass_q <= lookup_pass_q;
    range_first_q <= lookup_first_q;
    range_last_q <= lookup_last_q;
  end

  // Spatial weights
  // Each tap picks its weight a stage ahead of the multiply, which keeps the
  // copy and class selection off the tap weight path.
  for (genvar t = 0; t < 5; t++) begin : g_spatial
    assign tap_spatial[t] = active_spatial[spatial_class(t, lookup_distance_q)];

    always_ff @(posedge range_clock) begin
      range_spatial_q[t] <= tap_spatial[t];
    end
  end

  always_ff @(posedge weight_clock) begin
    weight_pass_q <= range_pass_q;
    weight_first_q <= range_first_q;
    weight_last_q <= range_last_q;
  end

  // Taps
  for (genvar t = 0; t < 5; t++) begin : g_tap
    rgf_tile_tap u_tap (
      .difference_clock      (difference_clock),
      .lookup_clock     (lookup_clock),
      .range_clock      (range_clock),
      .weight_clock     (weight_clock),
      .product_clock    (product_clock),
      .guidance         (input_guidance_q[16*t +: 16]),
      .center_guidance  (input_center_q),
      .intensity        (input_intensity_q[16*t +: 16]),
      .shift            (difference_shift_q),
      .overflow_mask    (difference_overflow_mask_q),
      .base             (active_base),
      .slope            (active_slope),
      .constant_guidance(constant_guidance),
      .spatial          (range_spatial_q[t]),
      .tap_weight       (tap_weight[t]),
      .tap_intensity    (tap_intensity[t]),
      .product_sum      (tap_product_sum[t]),
      .product_carry    (tap_product_carry[t])
    );
  end

  // Row weight sum and center intensity
  assign weight_sum = {3'b000, tap_weight[0]}
                    + {3'b000, tap_weight[1]}
                    + {3'b000, tap_weight[2]}
                    + {3'b000, tap_weight[3]}
                    + {3'b000, tap_weight[4]};

  always_ff @(posedge product_clock) begin
    product_pass_q <= weight_pass_q;
    product_first_q <= weight_first_q;
    product_last_q <= weight_last_q;
    product_center_q <= tap_intensity[2];
    product_weight_sum_q <= weight_sum;
  end

  // Window sums
  rgf_clock_gate u_sum_gate (
    .clk      (root_clock),
    .enable   (product_valid_q),
    .rst_n    (reset_q),
    .test_mode(test_mode),
    .gclk     (sum_clock)
  );

  // Carry-save tree over the ten product rows and the two window rows
  for (genvar t = 0; t < 5; t++) begin : g_row
    assign tree_row[2*t] = {5'd0, tap_product_sum[t]};
    assign tree_row[2*t+1] = {5'd0, tap_product_carry[t]};
  end

  assign tree_row[10] = product_first_q ? 29'd0 : window_product_sum_q;
  assign tree_row[11] = product_first_q ? 29'd0 : window_product_carry_q;

  for (genvar n = 0; n < 4; n++) begin : g_tree_one
    rgf_tile_compressor #(.WIDTH(29)) u_compressor (
      .a    (tree_row[3*n]),
      .b    (tree_row[3*n+1]),
      .c    (tree_row[3*n+2]),
      .sum  (tree_one_sum[n]),
      .carry(tree_one_carry[n])
    );
  end

  rgf_tile_compressor #(.WIDTH(29)) u_tree_two_a (
    .a    (tree_one_sum[0]),
    .b    (tree_one_carry[0]),
    .c    (tree_one_sum[1]),
    .sum  (tree_two_sum[0]),
    .carry(tree_two_carry[0])
  );

  rgf_tile_compressor #(.WIDTH(29)) u_tree_two_b (
    .a    (tree_one_carry[1]),
    .b    (tree_one_sum[2]),
    .c    (tree_one_carry[2]),
    .sum  (tree_two_sum[1]),
    .carry(tree_two_carry[1])
  );

  rgf_tile_compressor #(.WIDTH(29)) u_tree_three_a (
    .a    (tree_one_sum[3]),
    .b    (tree_one_carry[3]),
    .c    (tree_two_sum[0]),
    .sum  (tree_three_sum[0]),
    .carry(tree_three_carry[0])
  );

  rgf_tile_compressor #(.WIDTH(29)) u_tree_three_b (
    .a    (tree_two_carry[0]),
    .b    (tree_two_sum[1]),
    .c    (tree_two_carry[1]),
    .sum  (tree_three_sum[1]),
    .carry(tree_three_carry[1])
  );

  rgf_tile_compressor #(.WIDTH(29)) u_tree_four (
    .a    (tree_three_sum[0]),
    .b    (tree_three_carry[0]),
    .c    (tree_three_sum[1]),
    .sum  (tree_four_sum),
    .carry(tree_four_carry)
  );

  rgf_tile_compressor #(.WIDTH(29)) u_tree_five (
    .a    (tree_four_sum),
    .b    (tree_four_carry),
    .c    (tree_three_carry[1]),
    .sum  (tree_five_sum),
    .carry(tree_five_carry)
  );

  always_ff @(posedge sum_clock) begin
    window_product_sum_q <= tree_five_sum;
    window_product_carry_q <= tree_five_carry;
    if (product_first_q) begin
      window_weight_sum_q <= {2'b00, product_weight_sum_q};
      window_center_q <= product_center_q;
      window_pass_q <= product_pass_q;
    end else begin
      window_weight_sum_q <= window_weight_sum_q + {2'b00, product_weight_sum_q};
    end
  end

  always_ff @(posedge root_clock) begin
    if (!reset_q) begin
      window_done_q <= 1'b0;
      divider_turn_q <= 1'b0;
    end else begin
      window_done_q <= product_valid_q && product_last_q;
      if (window_done_q) begin
        divider_turn_q <= ~divider_turn_q;
      end
    end
  end

  // Divider operands
  // A zero weight sum divides the center intensity by one, which returns it
  // unchanged. The product sum is zero then, so the two can be merged by OR.
  rgf_tile_compressor #(.WIDTH(30)) u_numerator (
    .a    ({window_product_sum_q, 1'b0}),
    .b    ({window_product_carry_q, 1'b0}),
    .c    ({17'd0, window_weight_sum_q}),
    .sum  (numerator_sum),
    .carry(numerator_carry)
  );

  assign weight_sum_zero = window_weight_sum_q == 13'd0;
  assign numerator = (numerator_sum + numerator_carry)
                   | {14'd0, {16{weight_sum_zero}} & window_center_q};
  assign denominator = {window_weight_sum_q, weight_sum_zero};

  assign load_a = window_done_q && !divider_turn_q;
  assign load_b = window_done_q && divider_turn_q;

  rgf_tile_divider u_divider_a (
    .clk        (root_clock),
    .rst_n      (reset_q),
    .test_mode  (test_mode),
    .load       (load_a),
    .numerator  (numerator),
    .denominator(denominator),
    .pass_in    (window_pass_q),
    .busy       (busy_a),
    .ready      (ready_a),
    .quotient   (quotient_a),
    .pass_out   (pass_a)
  );

  rgf_tile_divider u_divider_b (
    .clk        (root_clock),
    .rst_n      (reset_q),
    .test_mode  (test_mode),
    .load       (load_b),
    .numerator  (numerator),
    .denominator(denominator),
    .pass_in    (window_pass_q),
    .busy       (busy_b),
    .ready      (ready_b),
    .quotient   (quotient_b),
    .pass_out   (pass_b)
  );

  // Output registers
  rgf_clock_gate u_output_gate (
    .clk      (root_clock),
    .enable   (ready_a | ready_b),
    .rst_n    (reset_q),
    .test_mode(test_mode),
    .gclk     (output_clock)
  );

  always_ff @(posedge root_clock) begin
    if (!reset_q) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= ready_a | ready_b;
    end
  end

  always_ff @(posedge output_clock) begin
    output_data_q <= ready_a ? quotient_a : quotient_b;
    output_pass_q <= ready_a ? pass_a : pass_b;
  end

  assign pix_valid = output_valid_q;
  assign pix_pass = output_pass_q;
  assign pix_data = output_data_q;

  // Scan chains are stitched after placement
  assign scan_out = 6'd0;

endmodule
