// Testbench of rgf_top at its default size
`timescale 1ns/1ps

module rgf_top_tb;

  localparam int BENCH_TILES = 16;

  `include "rgf_bench.svh"

  rgf_top dut (.*);

endmodule
