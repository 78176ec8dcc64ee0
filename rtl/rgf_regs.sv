// Register map, job control and the four pass tables.
// Each access from the APB bridge is decoded in its acc_valid cycle and
// answered one cycle later with read data and an error flag. A job counts the
// input tiles it accepts and the output tiles it sends, and it ends with DONE
// when the last output tile of the job has left.
module rgf_regs #(
  parameter int TILES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        acc_valid,
  input  logic        acc_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] acc_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_error,
  output logic        irq_level,

  output logic        accept,
  input  logic        tile_in,
  input  logic        framing,
  input  logic        tile_out,

  input  logic [1:0]  tbl_rd_pass,
  input  logic [3:0]  tbl_rd_word,
  output logic [31:0] tbl_rd_data
);

  localparam logic [7:0] VERSION = 8'd1;

  // address decode
  logic [9:0] word_addr;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_int_status;
  logic       hit_int_enable;
  logic       hit_job_tiles;
  logic       hit_info;
  logic       hit_table;
  logic [1:0] table_pass;
  logic [3:0] table_word;

  assign word_addr      = acc_addr[11:2];
  assign hit_ctrl       = (word_addr == 10'h000);
  assign hit_status     = (word_addr == 10'h001);
  assign hit_int_status = (word_addr == 10'h002);
  assign hit_int_enable = (word_addr == 10'h003);
  assign hit_job_tiles  = (word_addr == 10'h004);
  assign hit_info       = (word_addr == 10'h005);
  assign table_pass     = word_addr[5:4];
  assign table_word     = word_addr[3:0];
  assign hit_table      = (word_addr[9:6] == 4'h1) & (table_word < 4'd10);

  // access checks
  logic busy_q;
  logic mapped;
  logic config_write;
  logic refused;
  logic write_ok;

  assign mapped       = hit_ctrl | hit_status | hit_int_status | hit_int_enable |
                        hit_job_tiles | hit_info | hit_table;
  assign config_write = acc_write & (hit_ctrl | hit_job_tiles | hit_table);
  assign refused      = ~mapped |
                        (acc_write & (hit_status | hit_info)) |
                        (config_write & busy_q);
  assign write_ok     = acc_valid & acc_write & ~refused;

  // job control
  logic [15:0] job_tiles_q;
  logic [15:0] tiles_in_q;
  logic [15:0] tiles_out_q;
  logic        accept_q;
  logic        start;
  logic        start_empty;
  logic        last_in;
  logic        last_out;
  logic        job_event;

  assign start       = write_ok & hit_ctrl & acc_wdata[0];
  assign start_empty = start & (job_tiles_q == 16'd0);
  assign last_in     = (tiles_in_q + 16'd1 == job_tiles_q);
  assign last_out    = (tiles_out_q + 16'd1 == job_tiles_q);
  assign job_event   = start | tile_in | tile_out;

  logic job_gclk;

  rgf_clock_gate u_job_gate (
    .clk      (clk),
    .enable   (job_event),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (job_gclk)
  );

  // START cannot meet tile_in or tile_out because it is refused while busy.
  always_ff @(posedge job_gclk) begin
    if (!rst_n) begin
      busy_q      <= 1'b0;
      accept_q    <= 1'b0;
      tiles_in_q  <= '0;
      tiles_out_q <= '0;
    end else if (start) begin
      busy_q      <= ~start_empty;
      accept_q    <= ~start_empty;
      tiles_in_q  <= '0;
      tiles_out_q <= '0;
    end else begin
      if (tile_in & accept_q) begin
        tiles_in_q <= tiles_in_q + 16'd1;
        if (last_in) begin
          accept_q <= 1'b0;
        end
      end
      if (tile_out & busy_q) begin
        tiles_out_q <= tiles_out_q + 16'd1;
        if (last_out) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign accept = accept_q;

  // job length
  logic job_tiles_gclk;

  rgf_clock_gate u_job_tiles_gate (
    .clk      (clk),
    .enable   (write_ok & hit_job_tiles),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (job_tiles_gclk)
  );

  always_ff @(posedge job_tiles_gclk) begin
    if (!rst_n) begin
      job_tiles_q <= '0;
    end else begin
      job_tiles_q <= acc_wdata[15:0];
    end
  end

  // interrupt status and enable
  logic [1:0] int_status_q;
  logic [1:0] int_enable_q;
  logic [1:0] int_set;
  logic [1:0] int_clear;
  logic       irq_level_q;

  assign int_set[0] = start_empty | (tile_out & busy_q & last_out);
  assign int_set[1] = framing;
  assign int_clear  = (write_ok & hit_int_status) ? acc_wdata[1:0] : 2'b00;

  logic int_status_gclk;

  rgf_clock_gate u_int_status_gate (
    .clk      (clk),
    .enable   (|int_set | |int_clear),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (int_status_gclk)
  );

  // A new event wins over a write-1-to-clear in the same cycle.
  always_ff @(posedge int_status_gclk) begin
    if (!rst_n) begin
      int_status_q <= '0;
    end else begin
      int_status_q <= (int_status_q & ~int_clear) | int_set;
    end
  end

  logic int_enable_gclk;

  rgf_clock_gate u_int_enable_gate (
    .clk      (clk),
    .enable   (write_ok & hit_int_enable),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (int_enable_gclk)
  );

  always_ff @(posedge int_enable_gclk) begin
    if (!rst_n) begin
      int_enable_q <= '0;
    end else begin
      int_enable_q <= acc_wdata[1:0];
    end
  end

  // The level feeds a synchronizer in pclk, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level_q <= 1'b0;
    end else begin
      irq_level_q <= |(int_status_q & int_enable_q);
    end
  end

  assign irq_level = irq_level_q;

  // pass tables
  logic [31:0] table_value [4][10];

  for (genvar p = 0; p < 4; p++) begin : g_pass
    for (genvar w = 0; w < 10; w++) begin : g_word
      localparam int WIDTH = (w == 1) ? 20 : 32;

      logic             table_gclk;
      logic             table_write;
      logic [WIDTH-1:0] stored;

      assign table_write = write_ok & hit_table & (table_pass == p) & (table_word == w);

      rgf_clock_gate u_gate (
        .clk      (clk),
        .enable   (table_write),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .gclk     (table_gclk)
      );

      always_ff @(posedge table_gclk) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= acc_wdata[WIDTH-1:0];
        end
      end

      assign table_value[p][w] = 32'(stored);
    end
  end

  // sequencer table port
  always_comb begin
    tbl_rd_data = '0;
    for (int k = 0; k < 10; k++) begin
      if (tbl_rd_word == 4'(k)) begin
        tbl_rd_data = table_value[tbl_rd_pass][k];
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_status) begin
      read_value = {tiles_out_q, 15'd0, busy_q};
    end
    if (hit_int_status) begin
      read_value = {30'd0, int_status_q};
    end
    if (hit_int_enable) begin
      read_value = {30'd0, int_enable_q};
    end
    if (hit_job_tiles) begin
      read_value = {16'd0, job_tiles_q};
    end
    if (hit_info) begin
      read_value = {16'd0, VERSION, 8'(TILES)};
    end
    for (int k = 0; k < 10; k++) begin
      if (hit_table & (table_word == 4'(k))) begin
        read_value = table_value[table_pass][k];
      end
    end
  end

  // access response
  logic        done_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        rdata_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q  <= 1'b0;
      error_q <= 1'b0;
    end else begin
      done_q  <= acc_valid;
      error_q <= acc_valid & refused;
    end
  end

  rgf_clock_gate u_rdata_gate (
    .clk      (clk),
    .enable   (acc_valid),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (acc_write | refused) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_value;
    end
  end

  assign acc_done  = done_q;
  assign acc_rdata = rdata_q;
  assign acc_error = error_q;

endmodule
