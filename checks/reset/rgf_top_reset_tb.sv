// Four-state reset of rgf_top from an unknown start
`timescale 1ns/1ps

module rgf_top_reset_tb;

  localparam real CLK_PERIOD = 0.909;
  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_LENGTH = 40.0;
  localparam int SYNC_EDGES = 3;
  localparam int READ_START = 8;
  localparam int READ_LIMIT = 20;
  localparam int WATCH_PCLK = 40;
  localparam logic [11:0] ADDR_STATUS = 12'h004;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 0;
  logic         s_axis_tlast = 0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [111:0] scan_in = '0;
  logic [111:0] scan_out;

  rgf_top dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  task automatic report(string name, int figure, int limit);
    $display("CHECK %s %0d %0d %s", name, figure, limit, figure <= limit ? "PASS" : "FAIL");
  endtask

  // Both resets from time zero, at the minimum length
  initial begin
    #(RESET_LENGTH);
    rst_n = 1;
    presetn = 1;
  end

  // Port watch, each domain from its third edge after release
  bit clk_watch = 0;
  bit pclk_watch = 0;
  int unknown_s_axis_tready = 0;
  int unknown_m_axis_tvalid = 0;
  int unknown_m_axis_tlast = 0;
  int unknown_scan_out = 0;
  int unknown_apb_pready = 0;
  int unknown_apb_pslverr = 0;
  int unknown_irq = 0;

  initial begin
    wait (rst_n);
    repeat (SYNC_EDGES) @(posedge clk);
    clk_watch = 1;
  end

  initial begin
    wait (presetn);
    repeat (SYNC_EDGES) @(posedge pclk);
    pclk_watch = 1;
  end

  always @(negedge clk) begin
    if (clk_watch) begin
      unknown_s_axis_tready += $isunknown(s_axis_tready);
      unknown_m_axis_tvalid += $isunknown(m_axis_tvalid);
      unknown_m_axis_tlast += $isunknown(m_axis_tlast);
      unknown_scan_out += $isunknown(scan_out);
    end
  end

  always @(negedge pclk) begin
    if (pclk_watch) begin
      unknown_apb_pready += $isunknown(apb_pready);
      unknown_apb_pslverr += $isunknown(apb_pslverr);
      unknown_irq += $isunknown(irq);
    end
  end

  // STATUS read once an access must complete normally
  int read_cycles = -1;
  int refused = 1;
  int unknown_prdata = 32;

  initial begin
    int waited;

    wait (presetn);
    repeat (READ_START) @(posedge pclk);
    apb_psel <= 1;
    apb_paddr <= ADDR_STATUS;
    @(posedge pclk);
    apb_penable <= 1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < READ_LIMIT);

    if (apb_pready === 1'b1) begin
      read_cycles = waited + 1;
      refused = apb_pslverr !== 1'b0;
      unknown_prdata = 0;
      for (int i = 0; i < 32; i++) begin
        unknown_prdata += $isunknown(apb_prdata[i]);
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
  end

  // Results
  initial begin
    wait (presetn);
    repeat (WATCH_PCLK) @(posedge pclk);
    report("reset_x_s_axis_tready", unknown_s_axis_tready, 0);
    report("reset_x_m_axis_tvalid", unknown_m_axis_tvalid, 0);
    report("reset_x_m_axis_tlast", unknown_m_axis_tlast, 0);
    report("reset_x_scan_out", unknown_scan_out, 0);
    report("reset_x_apb_pready", unknown_apb_pready, 0);
    report("reset_x_apb_pslverr", unknown_apb_pslverr, 0);
    report("reset_x_irq", unknown_irq, 0);
    if (read_cycles < 0) begin
      $display("CHECK reset_x_status_read_cycles none %0d FAIL", READ_LIMIT);
    end else begin
      report("reset_x_status_read_cycles", read_cycles, READ_LIMIT);
      report("reset_x_status_read_refused", refused, 0);
      report("reset_x_status_prdata_unknown_bits", unknown_prdata, 0);
    end
    $finish;
  end

endmodule
