// Rolling-guidance detail filter engine
module rgf_top #(
  parameter int TILES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  // Bits 96 to 105 feed the top's own chains once they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [111:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [111:0] scan_out
);

  localparam int WIDTH = TILES + 4;

  // Resets
  logic engine_rst_n;
  logic apb_rst_n;

  rgf_reset_sync u_rst_clk (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(engine_rst_n)
  );

  rgf_reset_sync u_rst_pclk (
    .clk      (pclk),
    .rst_in_n (presetn),
    .rst_out_n(apb_rst_n)
  );

  // Register access
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        irq_level;

  rgf_apb_bridge u_apb (
    .pclk       (pclk),
    .prst_n     (apb_rst_n),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq        (irq),
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .test_mode  (test_mode),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error),
    .irq_level  (irq_level)
  );

  logic        accept;
  logic        tile_in;
  logic        framing;
  logic        tile_out;
  logic [1:0]  tbl_rd_pass;
  logic [3:0]  tbl_rd_word;
  logic [31:0] tbl_rd_data;

  rgf_regs #(
    .TILES(TILES)
  ) u_regs (
    .clk        (clk),
    .rst_n      (engine_rst_n),
    .test_mode  (test_mode),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error),
    .irq_level  (irq_level),
    .accept     (accept),
    .tile_in    (tile_in),
    .framing    (framing),
    .tile_out   (tile_out),
    .tbl_rd_pass(tbl_rd_pass),
    .tbl_rd_word(tbl_rd_word),
    .tbl_rd_data(tbl_rd_data)
  );

  // Streams
  logic         next_full;
  logic         swap;
  logic         inw_valid;
  logic [9:0]   inw_word;
  logic [127:0] inw_data;

  rgf_in_packer u_in_packer (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .test_mode    (test_mode),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .accept       (accept),
    .next_full    (next_full),
    .swap         (swap),
    .inw_valid    (inw_valid),
    .inw_word     (inw_word),
    .inw_data     (inw_data),
    .tile_in      (tile_in),
    .framing      (framing)
  );

  logic         out_start;
  logic         orq_valid;
  logic [9:0]   orq_word;
  logic [127:0] orq_data;
  logic         gb_busy;

  rgf_out_packer u_out_packer (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .test_mode    (test_mode),
    .out_start    (out_start),
    .orq_valid    (orq_valid),
    .orq_word     (orq_word),
    .orq_data     (orq_data),
    .gb_busy      (gb_busy),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .tile_out     (tile_out)
  );

  // Sequencer
  logic        pass_written;
  logic [1:0]  pass_written_tag;
  logic        tile_wake;
  logic        tbl_we;
  logic        tbl_copy;
  logic [3:0]  tbl_addr;
  logic [31:0] tbl_data;

  logic        read_valid;
  logic [1:0]  read_pass;
  logic [2:0]  read_code;
  logic [7:0]  read_input_address;
  logic [1:0]  read_input_lane;
  logic [1:0]  read_input_offset;
  logic        read_guide;
  logic        read_guide_buffer;
  logic [7:0]  read_guide_address;
  logic [1:0]  read_guide_lane;
  logic [1:0]  read_guide_offset;

  logic        window_push;
  logic [1:0]  window_pass;
  logic [7:0]  window_address;
  logic [1:0]  window_lane;
  logic        window_odd;
  logic        window_single;
  logic        window_last;

  rgf_sequencer #(
    .TILES(TILES)
  ) u_sequencer (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .test_mode         (test_mode),
    .next_full         (next_full),
    .gb_busy           (gb_busy),
    .swap              (swap),
    .pass_written      (pass_written),
    .pass_written_tag  (pass_written_tag),
    .tbl_rd_pass       (tbl_rd_pass),
    .tbl_rd_word       (tbl_rd_word),
    .tbl_rd_data       (tbl_rd_data),
    .tile_wake         (tile_wake),
    .tbl_we            (tbl_we),
    .tbl_copy          (tbl_copy),
    .tbl_addr          (tbl_addr),
    .tbl_data          (tbl_data),
    .read_valid        (read_valid),
    .read_pass         (read_pass),
    .read_code         (read_code),
    .read_input_address(read_input_address),
    .read_input_lane   (read_input_lane),
    .read_input_offset (read_input_offset),
    .read_guide        (read_guide),
    .read_guide_buffer (read_guide_buffer),
    .read_guide_address(read_guide_address),
    .read_guide_lane   (read_guide_lane),
    .read_guide_offset (read_guide_offset),
    .window_push       (window_push),
    .window_pass       (window_pass),
    .window_address    (window_address),
    .window_lane       (window_lane),
    .window_odd        (window_odd),
    .window_single     (window_single),
    .window_last       (window_last)
  );

  // Buffers
  logic          current_input;
  logic          store_valid;
  logic          store_write;
  logic          store_buffer;
  logic [7:0]    store_address;
  logic [1:0]    store_lane;
  logic [127:0]  store_data;
  logic [63:0]   merge_data;
  logic [1535:0] macro_data;

  rgf_buffers u_buffers (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .test_mode         (test_mode),
    .swap              (swap),
    .current_input     (current_input),
    .read_valid        (read_valid),
    .read_input_address(read_input_address),
    .read_input_lane   (read_input_lane),
    .read_guide        (read_guide),
    .read_guide_buffer (read_guide_buffer),
    .read_guide_address(read_guide_address),
    .read_guide_lane   (read_guide_lane),
    .store_valid       (store_valid),
    .store_write       (store_write),
    .store_buffer      (store_buffer),
    .store_address     (store_address),
    .store_lane        (store_lane),
    .store_data        (store_data),
    .merge_data        (merge_data),
    .inw_valid         (inw_valid),
    .inw_word          (inw_word),
    .inw_data          (inw_data),
    .orq_valid         (orq_valid),
    .orq_word          (orq_word),
    .orq_data          (orq_data),
    .macro_data        (macro_data)
  );

  // Read alignment
  logic                row_valid;
  logic                row_guide;
  logic [1:0]          row_pass;
  logic [2:0]          row_code;
  logic [WIDTH*16-1:0] row_i;
  logic [WIDTH*16-1:0] row_g;

  rgf_align #(
    .TILES(TILES)
  ) u_align (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .test_mode        (test_mode),
    .read_valid       (read_valid),
    .read_pass        (read_pass),
    .read_code        (read_code),
    .current_input    (current_input),
    .read_input_lane  (read_input_lane),
    .read_input_offset(read_input_offset),
    .read_guide       (read_guide),
    .read_guide_buffer(read_guide_buffer),
    .read_guide_lane  (read_guide_lane),
    .read_guide_offset(read_guide_offset),
    .macro_data       (macro_data),
    .row_valid        (row_valid),
    .row_guide        (row_guide),
    .row_pass         (row_pass),
    .row_code         (row_code),
    .row_i            (row_i),
    .row_g            (row_g)
  );

  // Network slices and tiles
  logic [TILES-1:0]    pix_valid;
  logic [TILES*2-1:0]  pix_pass;
  logic [TILES*16-1:0] pix_data;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        win_valid;
    logic [1:0]  win_pass;
    logic [2:0]  win_row;
    logic [79:0] win_i;
    logic [79:0] win_g;
    logic [15:0] center_g;
    logic        tile_tbl_we;
    logic        tile_tbl_copy;
    logic [3:0]  tile_tbl_addr;
    logic [31:0] tile_tbl_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [5:0]  tile_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    rgf_net_slice u_slice (
      .clk       (clk),
      .rst_n     (engine_rst_n),
      .test_mode (test_mode),
      .row_valid (row_valid),
      .row_guide (row_guide),
      .row_pass  (row_pass),
      .row_code  (row_code),
      .row_i     (row_i[t*16 +: 80]),
      .row_g     (row_g[t*16 +: 80]),
      .load_we   (tbl_we),
      .load_copy (tbl_copy),
      .load_addr (tbl_addr),
      .load_data (tbl_data),
      .win_valid (win_valid),
      .win_pass  (win_pass),
      .win_row   (win_row),
      .win_i     (win_i),
      .win_g     (win_g),
      .center_g  (center_g),
      .tbl_we    (tile_tbl_we),
      .tbl_copy  (tile_tbl_copy),
      .tbl_addr  (tile_tbl_addr),
      .tbl_data  (tile_tbl_data)
    );

    rgf_tile u_tile (
      .clk      (clk),
      .rst_n    (engine_rst_n),
      .win_wake (tile_wake),
      .win_valid(win_valid),
      .win_pass (win_pass),
      .win_row  (win_row),
      .win_i    (win_i),
      .win_g    (win_g),
      .center_g (center_g),
      .tbl_we   (tile_tbl_we),
      .tbl_copy (tile_tbl_copy),
      .tbl_addr (tile_tbl_addr),
      .tbl_data (tile_tbl_data),
      .pix_valid(pix_valid[t]),
      .pix_pass (pix_pass[t*2 +: 2]),
      .pix_data (pix_data[t*16 +: 16]),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .scan_in  (scan_in[t*6 +: 6]),
      .scan_out (tile_scan_out)
    );
  end

  // Result writer
  rgf_writer #(
    .TILES(TILES)
  ) u_writer (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .test_mode       (test_mode),
    .window_push     (window_push),
    .window_pass     (window_pass),
    .window_address  (window_address),
    .window_lane     (window_lane),
    .window_odd      (window_odd),
    .window_single   (window_single),
    .window_last     (window_last),
    .pix_valid       (pix_valid),
    .pix_pass        (pix_pass),
    .pix_data        (pix_data),
    .store_valid     (store_valid),
    .store_write     (store_write),
    .store_buffer    (store_buffer),
    .store_address   (store_address),
    .store_lane      (store_lane),
    .store_data      (store_data),
    .merge_data      (merge_data),
    .pass_written    (pass_written),
    .pass_written_tag(pass_written_tag),
    .out_start       (out_start)
  );

  // Scan chains are stitched in the netlist
  assign scan_out = '0;

endmodule
