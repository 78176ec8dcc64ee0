// Four-state reset of rgf_tile from an unknown start
`timescale 1ns/1ps

module rgf_tile_reset_tb;

  localparam real CLK_PERIOD = 0.909;
  localparam real RESET_LENGTH = 40.0;
  localparam int WATCH_CLK = 200;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        win_wake = 0;
  logic        win_valid = 0;
  logic [1:0]  win_pass = '0;
  logic [2:0]  win_row = '0;
  logic [79:0] win_i = '0;
  logic [79:0] win_g = '0;
  logic [15:0] center_g = '0;
  logic        tbl_we = 0;
  logic        tbl_copy = 0;
  logic [3:0]  tbl_addr = '0;
  logic [31:0] tbl_data = '0;
  logic        pix_valid;
  logic [1:0]  pix_pass;
  logic [15:0] pix_data;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  rgf_tile dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  task automatic report(string name, int figure, int limit);
    $display("CHECK %s %0d %0d %s", name, figure, limit, figure <= limit ? "PASS" : "FAIL");
  endtask

  // The watch starts at the first edge after release, because the tile's
  // reset is already synchronous.
  int unknown_pix_valid = 0;
  int unknown_scan_out = 0;

  initial begin
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    repeat (WATCH_CLK) begin
      @(negedge clk);
      unknown_pix_valid += $isunknown(pix_valid);
      unknown_scan_out += $isunknown(scan_out);
    end
    report("reset_x_tile_pix_valid", unknown_pix_valid, 0);
    report("reset_x_tile_scan_out", unknown_scan_out, 0);
    $finish;
  end

endmodule
