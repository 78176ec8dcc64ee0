// Project test of rgf_top built with twelve tiles
`timescale 1ns/1ps

module rgf_tiles12_tb;

  localparam int BENCH_TILES = 12;

  `include "rgf_bench.svh"

  rgf_top #(.TILES(12)) dut (.*);

endmodule
