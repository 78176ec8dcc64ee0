// Scan shift through every chain of a netlist, one clock at a time
`timescale 1ns/1ps

module scan_shift_tb;

  parameter bit TOP = 1'b1;
  parameter int WINDOW = 800;

  localparam int CHAINS = TOP ? 112 : 6;
  localparam int PCLK_CHAIN = TOP ? 111 : -1;
  localparam real SHIFT_PERIOD = 10.0;

  // Shift clock, passed to one domain at a time
  logic wave = 0;
  logic clk_run = 0;
  logic pclk_run = 0;
  logic clk;
  logic pclk;

  assign clk = wave & clk_run;
  assign pclk = wave & pclk_run;

  always #(SHIFT_PERIOD / 2) wave = ~wave;

  // Shift mode, every other input at a known value
  logic              rst_n = 1;
  logic              presetn = 1;
  logic              scan_en = 1;
  logic              test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  if (TOP) begin : g_level
    logic [63:0] s_axis_tdata = '0;
    logic        s_axis_tvalid = 0;
    logic        s_axis_tlast = 0;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tready = 0;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 0;
    logic        apb_penable = 0;
    logic        apb_pwrite = 0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        irq;

    rgf_top dut (.*);
  end else begin : g_level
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

    rgf_tile dut (.*);
  end

  // Flush, then one marker bit into every chain of the running clock.
  // The first cycle in which a chain's output leaves its flushed value
  // gives the chain's length. A chain with a flop of the other clock,
  // which is stopped, never passes the marker.
  task automatic shift(input bit use_pclk, input string clock_name);
    logic [CHAINS-1:0] mine;
    logic [CHAINS-1:0] steady;
    int length [CHAINS];
    int unknown [CHAINS];

    for (int k = 0; k < CHAINS; k++) begin
      mine[k] = (k == PCLK_CHAIN) == use_pclk;
      length[k] = -1;
      unknown[k] = 0;
    end
    clk_run = !use_pclk;
    pclk_run = use_pclk;

    scan_in = '0;
    repeat (WINDOW) @(negedge wave);
    steady = scan_out;

    scan_in = mine;
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      if (scan_out[k] !== steady[k]) begin
        length[k] = 0;
      end
    end

    for (int cycle = 1; cycle <= WINDOW; cycle++) begin
      @(negedge wave);
      for (int k = 0; k < CHAINS; k++) begin
        unknown[k] += $isunknown(scan_out[k]);
        if (length[k] < 0 && scan_out[k] !== steady[k]) begin
          length[k] = cycle;
        end
      end
      scan_in = '0;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (mine[k]) begin
        $display("chain %0d clock %s length %0d steady %b unknown %0d", k, clock_name, length[k], steady[k], unknown[k]);
      end
    end
    clk_run = 0;
    pclk_run = 0;
  endtask

  initial begin
    shift(0, "clk");
    if (PCLK_CHAIN >= 0) begin
      shift(1, "pclk");
    end
    $display("shift done");
    $finish;
  end

endmodule
