// Radix-4 restoring divider for the window quotient, two bits a cycle
module rgf_tile_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load,
  input  logic [29:0] numerator,
  input  logic [13:0] denominator,
  input  logic [1:0]  pass_in,
  output logic        busy,
  output logic        ready,
  output logic [15:0] quotient,
  output logic [1:0]  pass_out
);

  logic        work_clock;
  logic        hold_clock;
  logic        busy_q;
  logic        ready_q;
  logic [2:0]  step_q;

  logic [13:0] remainder_q;
  logic [15:0] quotient_q;
  logic [13:0] divisor_q;
  logic [15:0] triple_q;
  logic [1:0]  pass_q;

  logic [15:0] trial;
  logic [16:0] less_single;
  logic [16:0] less_double;
  logic [16:0] less_triple;
  logic [1:0]  digit;
  logic [13:0] remainder_next;

  // Step control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ready_q <= 1'b0;
      step_q <= 3'd0;
    end else begin
      ready_q <= busy_q && step_q == 3'd7;
      if (load) begin
        busy_q <= 1'b1;
        step_q <= 3'd0;
      end else if (busy_q) begin
        busy_q <= step_q != 3'd7;
        step_q <= step_q + 3'd1;
      end
    end
  end

  // A divider is loaded again only ten cycles after its last load
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && busy_q));
    end
  end

  // Clock gates
  rgf_clock_gate u_work_gate (
    .clk      (clk),
    .enable   (load | busy_q),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (work_clock)
  );

  rgf_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (load),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    divisor_q <= denominator;
    triple_q <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
    pass_q <= pass_in;
  end

  // Two quotient bits
  // The trial value is compared with one, two and three divisors at once,
  // which is two restoring steps without the second waiting for the first.
  // The quotient never exceeds 16 bits, so the upper numerator bits are
  // already below the divisor and the remainder stays within 14 bits.
  assign trial = {remainder_q, quotient_q[15:14]};
  assign less_single = {1'b0, trial} - {3'b000, divisor_q};
  assign less_double = {1'b0, trial} - {2'b00, divisor_q, 1'b0};
  assign less_triple = {1'b0, trial} - {1'b0, triple_q};

  always_comb begin
    if (!less_triple[16]) begin
      digit = 2'd3;
      remainder_next = less_triple[13:0];
    end else if (!less_double[16]) begin
      digit = 2'd2;
      remainder_next = less_double[13:0];
    end else if (!less_single[16]) begin
      digit = 2'd1;
      remainder_next = less_single[13:0];
    end else begin
      digit = 2'd0;
      remainder_next = trial[13:0];
    end
  end

  always_ff @(posedge work_clock) begin
    if (load) begin
      remainder_q <= numerator[29:16];
      quotient_q <= numerator[15:0];
    end else begin
      remainder_q <= remainder_next;
      quotient_q <= {quotient_q[13:0], digit};
    end
  end

  assign busy = busy_q;
  assign ready = ready_q;
  assign quotient = quotient_q;
  assign pass_out = pass_q;

endmodule
