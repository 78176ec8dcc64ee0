// Clock gate wrapper around the kit's integrated clock gate
module rgf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_mode,
  output logic gclk
);

  // The gate stays open during reset so that synchronous resets reach
  // every register behind it.
  logic open_request;

  assign open_request = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open_request),
    .SE  (test_mode),
    .GCLK(gclk)
  );

endmodule
