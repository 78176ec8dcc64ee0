// Testbench of the tiles' wake level around idle, resets and test mode
`timescale 1ns/1ps

module rgf_wake_tb;

  parameter int TILES = 16;
  localparam int IN_BEATS = 1444;
  localparam int OUT_BEATS = 900;
  localparam int IMAGES = 4;
  localparam int TABLE_WORDS = 40;
  localparam real CLK_HIGH_NS = 0.455;
  localparam real CLK_LOW_NS = 0.454;
  localparam real PCLK_NS = 10.0;
  localparam real MIN_RESET_NS = 40.0;
  localparam int IDLE_WINDOW = 3000;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_LOAD = 2'd1;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h008;
  localparam logic [11:0] ADDR_JOB_TILES = 12'h010;

  // Design ports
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

  rgf_top #(
    .TILES(TILES)
  ) dut (.*);

  // Run settings and verdict
  string test_name;
  string reset_kind;
  string anchor_kind;
  int gap_count;
  int first_gap;
  bit hammer;
  int error_count = 0;
  longint unsigned cycle = 0;

  task automatic report_error(string message);
    error_count++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      report_error(message);
    end
  endtask

  // Vectors from the reference model
  logic [63:0] input_beats [IMAGES][IN_BEATS];
  logic [63:0] output_beats [IMAGES][OUT_BEATS];
  logic [31:0] table_words [TABLE_WORDS];
  logic [63:0] file_beats [IN_BEATS];

  task automatic load_vectors();
    for (int image = 0; image < IMAGES; image++) begin
      $readmemh($sformatf("tests/cases/workload%0d.in.hex", image), file_beats);
      input_beats[image] = file_beats;
      $readmemh($sformatf("tests/cases/workload%0d.out.hex", image), file_beats);
      for (int b = 0; b < OUT_BEATS; b++) begin
        output_beats[image][b] = file_beats[b];
      end
    end
    $readmemh("tests/cases/workload.tbl.hex", table_words);
  endtask

  // Clocks
  initial begin
    forever begin
      #(CLK_LOW_NS);
      clk = 1;
      #(CLK_HIGH_NS);
      clk = 0;
    end
  end

  initial begin
    #(2.731);
    forever begin
      pclk = 1;
      #(PCLK_NS / 2.0);
      pclk = 0;
      #(PCLK_NS / 2.0);
    end
  end

  // Input source
  // The last beat of a tile can be held until release_cycle, which places
  // the sequencer's exit from idle against the wake's fall.
  logic [64:0] source_queue [$];
  bit          source_holding = 0;
  logic [64:0] source_current;
  bit          hold_last = 0;
  longint unsigned release_cycle = 0;
  longint unsigned last_accept_cycle = 0;
  int          tiles_accepted = 0;

  task automatic queue_tile(int image);
    for (int b = 0; b < IN_BEATS; b++) begin
      source_queue.push_back({b == IN_BEATS - 1, input_beats[image][b]});
    end
  endtask

  // Output sink
  // The last 900 beats before each TLAST are compared, so a tile cut by rst_n
  // ends in the next TLAST's count.
  logic [63:0] received [OUT_BEATS];
  int          receive_count = 0;
  int          expected_tiles [$];
  int          tiles_matched = 0;
  bit          cut_allowed = 0;

  task automatic finish_output_tile();
    int image;
    int mismatches;

    if (receive_count < OUT_BEATS || (receive_count > OUT_BEATS && !cut_allowed)) begin
      report_error($sformatf("output TLAST at beat %0d", receive_count));
    end else if (expected_tiles.size() == 0) begin
      report_error("an output tile arrived that no job asked for");
    end else begin
      image = expected_tiles.pop_front();
      mismatches = 0;
      for (int b = 0; b < OUT_BEATS; b++) begin
        if (received[(receive_count - OUT_BEATS + b) % OUT_BEATS] !== output_beats[image][b]) begin
          mismatches++;
        end
      end
      check(mismatches == 0, $sformatf("output tile workload%0d: %0d of 900 beats differ", image, mismatches));
      tiles_matched += (mismatches == 0);
    end
    receive_count = 0;
    cut_allowed = 0;
  endtask

  // Stimulus changes just after each clk edge and everything is sampled at
  // the falling edge, since some flops sit behind gates and would otherwise
  // race the bench.
  bit source_taken = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  always @(negedge clk) begin
    source_taken = s_axis_tvalid && s_axis_tready;
    if (source_taken) begin
      last_accept_cycle = cycle + 1;
      if (s_axis_tlast) begin
        tiles_accepted++;
      end
    end

    if (m_axis_tvalid && m_axis_tready) begin
      received[receive_count % OUT_BEATS] = m_axis_tdata;
      receive_count++;
      if (m_axis_tlast) begin
        finish_output_tile();
      end
    end
  end

  always @(posedge clk) begin
    #(0.1);
    if (source_taken) begin
      source_holding = 0;
      source_taken = 0;
    end
    if (!source_holding && source_queue.size() > 0
        && !(hold_last && source_queue[0][64] && cycle < release_cycle)) begin
      source_current = source_queue.pop_front();
      source_holding = 1;
    end
    s_axis_tvalid = source_holding;
    s_axis_tlast = source_holding & source_current[64];
    s_axis_tdata = source_current[63:0];
  end

  // APB master
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;

    @(posedge pclk);
    #(1.0);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
      if (waits > 400) begin
        $display("BENCH FAIL: APB access to %03h never completed", address);
        $finish;
      end
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(1.0);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;

    apb_access(1, address, value, rdata, error);
    check(!error, $sformatf("write of %08h to %03h completed with PSLVERR", value, address));
  endtask

  task automatic load_table();
    for (int w = 0; w < TABLE_WORDS; w++) begin
      write_register(12'(12'h100 + 12'h040 * (w / 10) + 12'h004 * (w % 10)), table_words[w]);
    end
  endtask

  task automatic start_job(int tiles);
    write_register(ADDR_JOB_TILES, tiles);
    write_register(ADDR_CTRL, 1);
  endtask

  task automatic wait_job_done();
    logic [31:0] status;
    bit error;
    int polls;

    polls = 0;
    do begin
      repeat (20) @(posedge pclk);
      apb_access(0, ADDR_STATUS, 0, status, error);
      polls++;
      if (polls > 400) begin
        $display("BENCH FAIL: the job never ended");
        $finish;
      end
    end while (status[0]);
    check(expected_tiles.size() == 0, $sformatf("job ended with %0d output tiles missing", expected_tiles.size()));
    write_register(ADDR_INT_STATUS, 32'h3);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // Reset pins
  // A pin that falls just after a clk edge takes effect inside the engine at
  // the second edge after it.
  task automatic pulse_reset(bit engine, bit apb);
    if (engine) begin
      rst_n = 0;
      source_queue.delete();
      source_holding = 0;
      cut_allowed = 1;
      expected_tiles.delete();
    end
    if (apb) begin
      presetn = 0;
    end
    #(MIN_RESET_NS);
    rst_n = 1;
    presetn = 1;
  endtask

  // Wake monitors
  // Sampled at the falling edge, so each value is the one of the cycle that
  // began at edge number cycle.
  logic [TILES-1:0] tile_wake_q;
  logic [TILES-1:0] tile_reset_q;
  logic [TILES-1:0] tile_port_strobe;
  longint unsigned root_edges [TILES];
  longint unsigned root_expected [TILES];
  longint unsigned reset_root_edges [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_watch
    assign tile_wake_q[t] = dut.g_tile[t].u_tile.wake_q;
    assign tile_reset_q[t] = dut.g_tile[t].u_tile.reset_q;
    assign tile_port_strobe[t] = dut.g_tile[t].u_tile.win_valid | dut.g_tile[t].u_tile.tbl_we;

    always @(posedge dut.g_tile[t].u_tile.root_clock) begin
      root_edges[t]++;
      if (!tile_reset_q[t]) begin
        reset_root_edges[t]++;
      end
    end
  end

  // Events of the wake, in the cycle in which each is first seen
  logic [1:0] state_before = STATE_IDLE;
  logic       sequencer_wake_before = 0;
  logic       tile_wake_before = 0;
  logic       engine_reset_before = 0;
  longint unsigned idle_cycle = 0;
  longint unsigned written_cycle = 0;
  longint unsigned sequencer_fall_cycle = 0;
  longint unsigned tile_fall_cycle = 0;
  longint unsigned leave_cycle = 0;
  longint unsigned sequencer_rise_cycle = 0;
  longint unsigned tile_rise_cycle = 0;
  longint unsigned first_strobe_cycle = 0;
  longint unsigned last_result_cycle = 0;
  longint unsigned last_table_cycle = 0;
  longint unsigned fall_result_cycle = 0;
  longint unsigned fall_table_cycle = 0;
  longint unsigned engine_reset_cycle = 0;
  longint unsigned wake_falls = 0;
  longint unsigned wake_rises = 0;
  int swap_count = 0;
  longint unsigned access_cycle = 0;
  int idle_count = 0;
  int leave_count = 0;
  int empty_cycles = 0;
  bit wake_expected_low = 0;

  always @(negedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      root_expected[t] += (tile_wake_q[t] || !tile_reset_q[t] || test_mode);
    end

    // Every tile in step
    if (tile_wake_q != '0 && tile_wake_q != '1) begin
      report_error($sformatf("tiles disagree on the wake: %04h", tile_wake_q));
    end

    if (!dut.engine_rst_n && engine_reset_before) begin
      engine_reset_cycle = cycle;
    end
    engine_reset_before = dut.engine_rst_n;

    if (dut.engine_rst_n) begin
      // Sequencer events
      if (dut.u_sequencer.state_q == STATE_IDLE && state_before != STATE_IDLE) begin
        idle_cycle = cycle;
        idle_count++;
      end
      if (dut.u_sequencer.state_q == STATE_LOAD && state_before == STATE_IDLE) begin
        leave_cycle = cycle;
        leave_count++;
      end
      if (dut.swap) begin
        swap_count++;
      end
      if (dut.acc_valid) begin
        access_cycle = cycle;
      end
      if (dut.pass_written && dut.pass_written_tag == 2'd3) begin
        written_cycle = cycle;
      end
      if (dut.pix_valid[0]) begin
        last_result_cycle = cycle;
      end
      if (dut.g_tile[0].u_tile.tbl_we && tile_wake_q[0]) begin
        last_table_cycle = cycle;
      end

      // Wake level at the sequencer and at tile 0
      if (!dut.tile_wake && sequencer_wake_before) begin
        sequencer_fall_cycle = cycle;
        check(dut.u_regs.busy_q, "the wake fell while the job was not busy");
      end
      if (dut.tile_wake && !sequencer_wake_before) begin
        sequencer_rise_cycle = cycle;
        first_strobe_cycle = 0;
      end
      if (!tile_wake_q[0] && tile_wake_before && tile_reset_q[0]) begin
        tile_fall_cycle = cycle;
        fall_result_cycle = last_result_cycle;
        fall_table_cycle = last_table_cycle;
        wake_falls++;
      end
      if (tile_wake_q[0] && !tile_wake_before) begin
        tile_rise_cycle = cycle;
        wake_rises++;
      end
      if (tile_port_strobe[0] && first_strobe_cycle == 0) begin
        first_strobe_cycle = cycle;
      end
      if (tile_port_strobe != '0 && tile_wake_q != '1 && tile_reset_q == '1) begin
        report_error("a row or table word reached a tile whose wake is low");
      end

      // Idle with no pass pending, so the tiles must fall asleep
      if (dut.u_sequencer.state_q == STATE_IDLE && dut.u_sequencer.pending_q == 4'd0 && !dut.next_full) begin
        empty_cycles++;
      end else begin
        empty_cycles = 0;
      end
      if (empty_cycles > 3 && tile_wake_q != '0 && !wake_expected_low) begin
        wake_expected_low = 1;
        report_error("the tiles are still awake with the sequencer idle and every pass written");
      end
      if (empty_cycles == 0) begin
        wake_expected_low = 0;
      end
    end
    state_before = dut.u_sequencer.state_q;
    sequencer_wake_before = dut.tile_wake;
    tile_wake_before = tile_wake_q[0];
  end

  // Root clock checks
  task automatic check_root_edges(string where);
    @(posedge clk);
    #(0.1);
    for (int t = 0; t < TILES; t++) begin
      if (root_edges[t] != root_expected[t]) begin
        report_error($sformatf("%s: tile %0d root clock gave %0d edges, expected %0d from its wake, reset and test_mode",
                               where, t, root_edges[t], root_expected[t]));
        root_expected[t] = root_edges[t];
      end
    end
  endtask

  task automatic check_idle_window(string where);
    longint unsigned edges_start [TILES];

    for (int t = 0; t < TILES; t++) begin
      edges_start[t] = root_edges[t];
    end
    wait_clk(IDLE_WINDOW);
    for (int t = 0; t < TILES; t++) begin
      check(root_edges[t] == edges_start[t],
            $sformatf("%s: tile %0d root clock gave %0d edges in %0d idle cycles", where, t, root_edges[t] - edges_start[t], IDLE_WINDOW));
    end
    $display("idle %s: %0d idle cycles, root edges of tile 0: %0d", where, IDLE_WINDOW, root_edges[0] - edges_start[0]);
  endtask

  // Configuration writes around the fall
  // A table word or START is written while pass 4 drains, so that it reaches
  // the engine near the wake's fall. The job is busy, so each must be refused.
  int landing [-40:40];
  int landings_outside = 0;

  task automatic write_near_fall(int k);
    logic [31:0] rdata;
    bit error;
    longint unsigned falls_start;
    int offset;

    // Start in pass 4's last rows or at its idle, then a few cycles later
    while (!(dut.u_sequencer.pass_q == 2'd3 && dut.u_sequencer.state_q == 2'd2
             && dut.u_sequencer.strip_q == dut.u_sequencer.last_strip(2'd3))) @(posedge clk);
    if (k % 3 == 2) begin
      while (!(dut.u_sequencer.state_q == STATE_IDLE)) @(posedge clk);
    end else begin
      while (!(dut.u_sequencer.row_q == 7'(61 + 4 * (k % 3)) || dut.u_sequencer.state_q == STATE_IDLE)) @(posedge clk);
    end
    falls_start = wake_falls;
    wait_clk((k * 7) % 13);
    if (k % 2 == 0) begin
      apb_access(1, 12'(12'h100 + 12'h004 * (k % 10)), 32'hFFFF_FFFF, rdata, error);
    end else begin
      apb_access(1, ADDR_CTRL, 32'h1, rdata, error);
    end
    check(error, $sformatf("a %s write near the wake's fall was accepted", k % 2 == 0 ? "table" : "START"));
    while (wake_falls == falls_start) @(posedge clk);
    offset = int'(longint'(access_cycle) - longint'(tile_fall_cycle));
    if (offset >= -40 && offset <= 40) begin
      landing[offset]++;
    end else begin
      landings_outside++;
    end
  endtask

  // Wake around idle
  // One job whose tile k+1 has its last beat held until k cycles after the
  // sequencer went idle at the end of tile k. Every fall and rise is logged
  // against the fall of tile 0's registered wake.
  task automatic test_gap();
    longint unsigned falls_before;

    load_table();
    hold_last = 1;
    for (int k = 0; k <= gap_count; k++) begin
      expected_tiles.push_back(k % IMAGES);
    end
    start_job(gap_count + 1);
    release_cycle = 0;
    queue_tile(0);
    for (int k = 0; k < gap_count; k++) begin
      int gap;

      gap = first_gap + k;

      // Tile k is taken, so tile k+1 streams in up to its last beat
      while (!(swap_count == k + 1)) @(posedge clk);
      release_cycle = 64'hFFFF_FFFF_FFFF_FFFF;
      queue_tile((k + 1) % IMAGES);
      if (hammer) begin
        fork
          write_near_fall(k);
        join_none
      end

      while (!(idle_count == k + 1)) @(posedge clk);
      falls_before = wake_falls;
      release_cycle = idle_cycle + gap;
      while (!(leave_count == k + 2)) @(posedge clk);
      wait_clk(40);
      if (wake_falls == falls_before) begin
        $display("gap %2d: the wake stays high, leaves idle %0d cycles after the idle of pass 4", gap, leave_cycle - idle_cycle);
      end else begin
        $display("gap %2d: last table word %0d, last result %0d, pass 4 written %0d, sequencer wake low %0d, last beat %0d, leaves idle %0d, sequencer wake high %0d, tile wake high %0d, first strobe %0d (cycles from the tile wake's fall, %0d after the idle of pass 4)",
                 gap, $signed(fall_table_cycle - tile_fall_cycle), $signed(fall_result_cycle - tile_fall_cycle), $signed(written_cycle - tile_fall_cycle),
                 $signed(sequencer_fall_cycle - tile_fall_cycle), $signed(last_accept_cycle - tile_fall_cycle),
                 $signed(leave_cycle - tile_fall_cycle), $signed(sequencer_rise_cycle - tile_fall_cycle),
                 $signed(tile_rise_cycle - tile_fall_cycle), $signed(first_strobe_cycle - tile_fall_cycle),
                 tile_fall_cycle - idle_cycle);
      end
    end
    wait_job_done();
    check_root_edges("gap job");
    if (hammer) begin
      string landed;

      landed = "";
      for (int offset = -40; offset <= 40; offset++) begin
        if (landing[offset] > 0) begin
          landed = {landed, $sformatf(" %0d:%0d", offset, landing[offset])};
        end
      end
      $display("refused writes by engine cycle from the wake's fall (cycle:count):%s, %0d further away", landed, landings_outside);
      for (int w = 0; w < 10; w++) begin
        logic [31:0] value;
        bit error;

        apb_access(0, 12'(12'h100 + 12'h004 * w), 0, value, error);
        check(!error && value == (table_words[w] & (w == 1 ? 32'h000F_FFFF : 32'hFFFF_FFFF)),
              $sformatf("pass 1 table word %0d reads %08h after the refused writes", w, value));
      end
    end
    $display("wake falls %0d, rises %0d, output tiles matched %0d of %0d", wake_falls, wake_rises, tiles_matched, gap_count + 1);
    check(tiles_matched == gap_count + 1, "not every output tile matched");
    check_idle_window("after the job");
  endtask

  function automatic string since(longint unsigned event_cycle, longint unsigned anchor);
    return event_cycle >= anchor ? $sformatf("%0d", event_cycle - anchor) : "-";
  endfunction

  // Resets in each cycle of the wake's rise or fall
  // The rise is placed by the held last beat, the fall by the sequencer's
  // idle after pass 4. Each reset is of the minimum length.
  task automatic test_reset();
    bit engine;
    bit apb;
    int first_offset;
    int last_offset;
    longint unsigned anchor;
    longint unsigned pin_cycle;
    string anchor_name;
    longint unsigned edges_start [TILES];
    logic [31:0] rdata;
    bit error;

    engine = reset_kind != "apb";
    apb = reset_kind != "engine";
    first_offset = anchor_kind == "rise" ? -3 : 14;
    last_offset = anchor_kind == "rise" ? 10 : 34;
    hold_last = 1;
    load_table();

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      expected_tiles.push_back(offset % IMAGES);
      start_job(1);
      release_cycle = 64'hFFFF_FFFF_FFFF_FFFF;
      queue_tile(offset % IMAGES);
      while (source_queue.size() > 1 || source_holding) @(posedge clk);
      wait_clk(4);
      release_cycle = cycle + 4;
      anchor = release_cycle + 1;
      if (anchor_kind == "fall") begin
        while (!(tiles_accepted > 0)) @(posedge clk);
        check(last_accept_cycle == anchor, "the held last beat was not taken at the edge after its release");
        while (!(dut.u_sequencer.pass_q == 2'd3)) @(posedge clk);
        while (!(dut.u_sequencer.state_q == STATE_IDLE)) @(posedge clk);
        anchor = cycle;
      end
      while (longint'(cycle) < longint'(anchor) + longint'(offset)) begin
        @(posedge clk);
      end
      #(0.1);
      pin_cycle = cycle;
      for (int t = 0; t < TILES; t++) begin
        reset_root_edges[t] = 0;
      end
      pulse_reset(engine, apb);
      wait_clk(4);
      anchor_name = anchor_kind == "rise" ? "last input beat" : "idle after pass 4";
      $display("%s reset at %s %2d: pins low %0d, engine reset %s, sequencer wake high %s low %s, tile wake high %s low %s (cycles from the %s)",
               reset_kind, anchor_kind, offset, longint'(pin_cycle) - longint'(anchor), engine ? since(engine_reset_cycle, anchor) : "-",
               since(sequencer_rise_cycle, anchor), since(sequencer_fall_cycle, anchor),
               since(tile_rise_cycle, anchor), since(tile_fall_cycle, anchor), anchor_name);

      if (engine) begin
        // The gate is open in reset, then every tile sleeps
        for (int t = 0; t < TILES; t++) begin
          check(reset_root_edges[t] >= 2, $sformatf("tile %0d root clock gave %0d edges during reset", t, reset_root_edges[t]));
          edges_start[t] = root_edges[t];
        end
        check(tile_wake_q == '0, "a tile is awake after rst_n");
        wait_clk(200);
        for (int t = 0; t < TILES; t++) begin
          check(root_edges[t] == edges_start[t], $sformatf("tile %0d root clock ran after rst_n", t));
        end
        repeat (10) @(posedge pclk);
        load_table();

        // A clean tile
        expected_tiles.push_back((offset + 1) % IMAGES);
        start_job(1);
        release_cycle = 0;
        queue_tile((offset + 1) % IMAGES);
      end else begin
        repeat (10) @(posedge pclk);
        release_cycle = 0;
      end
      wait_job_done();
      tiles_accepted = 0;
      check_root_edges($sformatf("%s reset at %s %0d", reset_kind, anchor_kind, offset));
    end
    $display("output tiles matched %0d", tiles_matched);
    check_idle_window("after the last reset");
  endtask

  // Idle power: asleep with the tables loaded, before and after a job, and
  // the next job started as early as the interface allows
  task automatic test_idle();
    longint unsigned first_fall;

    load_table();
    check_idle_window("tables loaded, no job yet");
    expected_tiles.push_back(0);
    start_job(1);
    queue_tile(0);
    wait_job_done();
    first_fall = tile_fall_cycle;
    check(tile_wake_q == '0, "a tile is awake after the job");
    check_idle_window("tables loaded into the tiles, job done");

    expected_tiles.push_back(1);
    start_job(1);
    queue_tile(1);
    while (!(tile_rise_cycle > first_fall)) @(posedge clk);
    $display("next job: tile wake high %0d cycles after its last fall", tile_rise_cycle - first_fall);
    wait_job_done();
    check_root_edges("idle run");
    check(tiles_matched == 2, "not every output tile matched");
  endtask

  // Test mode opens every root gate whatever the wake, and reset and a job
  // follow it
  task automatic test_test_mode();
    longint unsigned edges_start;

    load_table();
    wait_clk(10);
    #(0.2);
    test_mode = 1;
    edges_start = root_edges[0];
    wait_clk(100);
    check(root_edges[0] - edges_start >= 99, $sformatf("test_mode gave %0d root edges in 100 cycles", root_edges[0] - edges_start));
    pulse_reset(1, 1);
    @(posedge clk);
    #(0.2);
    test_mode = 0;
    wait_clk(10);
    check(tile_wake_q == '0, "a tile is awake after test mode and reset");
    check_idle_window("after test mode and reset");
    repeat (10) @(posedge pclk);
    load_table();
    expected_tiles.push_back(2);
    start_job(1);
    queue_tile(2);
    wait_job_done();
    check_root_edges("test mode run");
    check(tiles_matched == 1, "the tile after test mode did not match");
  endtask

  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "gap";
    end
    if (!$value$plusargs("reset=%s", reset_kind)) begin
      reset_kind = "engine";
    end
    if (!$value$plusargs("anchor=%s", anchor_kind)) begin
      anchor_kind = "rise";
    end
    if (!$value$plusargs("gaps=%d", gap_count)) begin
      gap_count = 40;
    end
    if (!$value$plusargs("first_gap=%d", first_gap)) begin
      first_gap = 0;
    end
    hammer = $test$plusargs("hammer");
    for (int t = 0; t < TILES; t++) begin
      root_edges[t] = 0;
      root_expected[t] = 0;
      reset_root_edges[t] = 0;
    end
    load_vectors();

    // Power-on reset of both domains
    #(60.0);
    presetn = 1;
    #(7.3);
    rst_n = 1;
    repeat (10) @(posedge pclk);
    $asserton;
    for (int t = 0; t < TILES; t++) begin
      root_expected[t] = root_edges[t];
    end

    case (test_name)
      "gap": test_gap();
      "reset": test_reset();
      "idle": test_idle();
      "test_mode": test_test_mode();
      default: report_error({"unknown test ", test_name});
    endcase

    wait_clk(20);
    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
