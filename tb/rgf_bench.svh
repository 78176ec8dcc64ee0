// Testbench body of rgf_top, included by each bench top after it sets BENCH_TILES

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [63:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [111:0] scan_in;
  logic [111:0] scan_out;

  // Frame tiles and registers
  localparam int IN_BEATS = 1444;
  localparam int OUT_BEATS = 900;
  localparam int OUT_ROW_BEATS = 15;
  localparam int TABLE_WORDS = 40;
  localparam int CASES = 7;
  localparam int WORKLOAD = 7;
  localparam int IMAGES = 11;
  localparam int TABLES = 8;
  localparam int TARGET_TILE_CYCLES = 6120;
  localparam int TARGET_TILES = 16;
  localparam real MIN_RESET_NS = 40.0;
  localparam real PCLK_NS = 10.0;
  localparam int APB_WAIT_LIMIT = 400;
  localparam real EDGE_MARGIN_NS = 0.002;
  localparam longint unsigned NEVER = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h008;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_JOB_TILES = 12'h010;
  localparam logic [11:0] ADDR_INFO = 12'h014;
  localparam logic [31:0] INFO_VALUE = {16'h0000, 8'h01, 8'(BENCH_TILES)};
  localparam logic [63:0] UNREAD = 64'hA5C3_0F69_5A3C_F096;

  // Run settings
  string test_name;
  int seed;
  real clk_period_ns;
  real pclk_phase_ns;
  int unsigned random_state;
  int error_count;
  bit bench_failed;
  bit monitors_on;
  longint unsigned cycle;

  // Vectors from the reference model
  logic [63:0] input_beats [IMAGES][IN_BEATS];
  logic [63:0] output_beats [IMAGES][OUT_BEATS];
  logic [31:0] table_words [TABLES][TABLE_WORDS];
  logic [63:0] file_beats [IN_BEATS];
  logic [31:0] file_words [TABLE_WORDS];

  // Input stream source
  logic [65:0] source_queue [$];
  bit source_holding;
  logic [65:0] source_current;
  bit source_flush_request;
  int source_gap_percent;
  int source_tile_beats;
  longint unsigned source_accepted;
  bit source_hold_last;
  longint unsigned source_transfer_cycle;
  longint unsigned source_taken_cycle;

  // Output stream sink
  int sink_ready_percent;
  longint unsigned sink_stall_until;
  int expected_tiles [$];
  logic [63:0] received [OUT_BEATS];
  int receive_count;
  bit cut_allowed;
  int tiles_received;
  longint unsigned tlast_cycles [$];
  longint unsigned first_beat_cycles [$];
  longint unsigned ready_rise_cycles [$];
  bit ready_seen;
  realtime last_tlast_time;
  bit output_stalled;
  logic [63:0] stalled_data;
  logic stalled_last;
  bit sink_hold_last;
  longint unsigned sink_transfer_cycle;

  // Reset tracking and quiet periods
  logic [2:0] engine_reset_samples;
  logic [2:0] apb_reset_samples;
  bit engine_reset_taken;
  bit input_quiet;
  bit output_quiet;
  bit input_quiet_reported;
  bit output_quiet_reported;
  bit irq_reset_reported;
  bit pready_reset_reported;
  realtime presetn_fall_time;
  realtime engine_fall_time;
  realtime engine_reset_time;

  // APB master
  bit apb_master_follows_reset;
  int apb_setup_count;
  int apb_access_cycles;
  bit traffic_stop;
  realtime irq_rise_time;
  event apb_request;
  event timed_request;
  longint unsigned apb_request_cycle;
  bit apb_request_near;
  realtime clk_rise_time;
  realtime apb_setup_time;
  bit [4:2] refusal_lengths_seen;

  // Messages
  task automatic bench_fail(string message);
    if (!bench_failed) begin
      $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    end
    bench_failed = 1;
    $finish;
  endtask

  task automatic report_error(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= 25) begin
      bench_fail("too many errors");
    end
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      report_error(message);
    end
  endtask

  // Random numbers
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Vector files
  function automatic string image_name(int image);
    case (image)
      0: return "gradient";
      1: return "edges";
      2: return "noise";
      3: return "flat";
      4: return "table_max";
      5: return "table_zero";
      6: return "signed_slope";
      7: return "workload0";
      8: return "workload1";
      9: return "workload2";
      default: return "workload3";
    endcase
  endfunction

  function automatic int table_of(int image);
    return image < CASES ? image : WORKLOAD;
  endfunction

  function automatic string table_name(int table_index);
    return table_index < CASES ? image_name(table_index) : "workload";
  endfunction

  task automatic read_beats(string path, int lines);
    for (int b = 0; b < IN_BEATS; b++) begin
      file_beats[b] = UNREAD;
    end
    $readmemh(path, file_beats);
    if (file_beats[lines - 1] === UNREAD || (lines < IN_BEATS && file_beats[lines] !== UNREAD)) begin
      bench_fail($sformatf("%s does not hold %0d beats", path, lines));
    end
  endtask

  task automatic load_vectors();
    for (int image = 0; image < IMAGES; image++) begin
      read_beats({"tests/cases/", image_name(image), ".in.hex"}, IN_BEATS);
      for (int b = 0; b < IN_BEATS; b++) begin
        input_beats[image][b] = file_beats[b];
      end
      read_beats({"tests/cases/", image_name(image), ".out.hex"}, OUT_BEATS);
      for (int b = 0; b < OUT_BEATS; b++) begin
        output_beats[image][b] = file_beats[b];
      end
    end
    for (int t = 0; t < TABLES; t++) begin
      for (int w = 0; w < TABLE_WORDS; w++) begin
        file_words[w] = UNREAD[31:0];
      end
      $readmemh({"tests/cases/", table_name(t), ".tbl.hex"}, file_words);
      if (file_words[TABLE_WORDS - 1] === UNREAD[31:0]) begin
        bench_fail($sformatf("%s.tbl.hex does not hold %0d words", table_name(t), TABLE_WORDS));
      end
      for (int w = 0; w < TABLE_WORDS; w++) begin
        table_words[t][w] = file_words[w];
      end
    end
  endtask

  function automatic logic [11:0] table_address(int word);
    return 12'(12'h100 + 12'h040 * (word / 10) + 12'h004 * (word % 10));
  endfunction

  // Word 1 holds only the shift and two spatial weights
  function automatic logic [31:0] table_mask(int word);
    return (word % 10 == 1) ? 32'h000F_FFFF : 32'hFFFF_FFFF;
  endfunction

  // Clock edge monitor: resets, quiet periods, both streams
  always @(posedge clk) begin
    cycle = cycle + 1;
    clk_rise_time = $realtime;

    // The engine side's reset takes hold at the third clk edge after rst_n falls
    if (engine_reset_samples == 3'b100 && !rst_n) begin
      engine_reset_time = $realtime;
    end
    engine_reset_samples = {engine_reset_samples[1:0], rst_n};

    if (monitors_on) begin
      // From the third edge after rst_n falls no transfer completes
      if (engine_reset_samples == 3'b000 && !engine_reset_taken) begin
        engine_reset_taken = 1;
        input_quiet = 1;
        output_quiet = 1;
        expected_tiles.delete();
        cut_allowed = 1;
        foreach (source_queue[i]) begin
          source_queue[i][65] = 0;
        end
        source_current[65] = 0;
      end
      if (engine_reset_samples[0]) begin
        engine_reset_taken = 0;
      end

      if (input_quiet && s_axis_tready && !input_quiet_reported) begin
        input_quiet_reported = 1;
        report_error("s_axis_tready is 1 although no input tile is expected");
      end
      if (output_quiet && m_axis_tvalid && !output_quiet_reported) begin
        output_quiet_reported = 1;
        report_error("m_axis_tvalid is 1 although no output tile is due");
      end

      if (s_axis_tready && !ready_seen) begin
        ready_rise_cycles.push_back(cycle);
      end
      ready_seen = s_axis_tready;

      // Input handshakes
      if (s_axis_tvalid && s_axis_tready) begin
        source_accepted++;
        source_taken_cycle = cycle;
        source_tile_beats = s_axis_tlast ? 0 : source_tile_beats + 1;
        if (source_current[65]) begin
          input_quiet = 1;
        end
        source_holding = 0;
      end

      // Output rules: TVALID kept and TDATA, TLAST stable while stalled
      if (output_stalled && engine_reset_samples == 3'b111) begin
        if (!m_axis_tvalid) begin
          report_error("m_axis_tvalid withdrawn before the beat was taken");
        end else if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last) begin
          report_error("m_axis_tdata or m_axis_tlast changed while the beat was stalled");
        end
      end
      output_stalled = m_axis_tvalid && !m_axis_tready;
      stalled_data = m_axis_tdata;
      stalled_last = m_axis_tlast;

      if (m_axis_tvalid && m_axis_tready) begin
        receive_beat();
      end
    end

    // Source presentation
    if (source_flush_request) begin
      source_queue.delete();
      source_holding = 0;
      source_flush_request = 0;
    end
    // A held last beat is presented so that it transfers at source_transfer_cycle
    if (!source_holding && source_queue.size() > 0) begin
      if (source_hold_last && source_queue.size() == 1) begin
        source_holding = cycle + 1 >= source_transfer_cycle;
      end else begin
        source_holding = random_below(100) >= source_gap_percent;
      end
      if (source_holding) begin
        source_current = source_queue.pop_front();
      end
    end
    s_axis_tvalid <= source_holding;
    s_axis_tlast <= source_holding & source_current[64];
    if (source_holding) begin
      s_axis_tdata <= source_current[63:0];
    end

    // Sink readiness
    if (sink_stall_until > cycle) begin
      m_axis_tready <= 0;
    end else if (sink_hold_last && receive_count == OUT_BEATS - 1) begin
      m_axis_tready <= cycle + 1 >= sink_transfer_cycle;
    end else begin
      m_axis_tready <= random_below(100) < sink_ready_percent;
    end
  end

  task automatic receive_beat();
    if (receive_count == 0) begin
      first_beat_cycles.push_back(cycle);
    end
    received[receive_count % OUT_BEATS] = m_axis_tdata;
    receive_count++;
    if (m_axis_tlast) begin
      finish_tile();
    end else if (receive_count == OUT_BEATS && !cut_allowed) begin
      report_error("output beat 900 has no TLAST");
    end
  endtask

  task automatic finish_tile();
    int code;
    int image;
    int mismatches;
    logic [63:0] beat;

    if (receive_count < OUT_BEATS) begin
      report_error($sformatf("output TLAST at beat %0d of a tile", receive_count));
    end else if (receive_count > OUT_BEATS && !cut_allowed) begin
      report_error($sformatf("output TLAST at beat %0d, expected at beat 900", receive_count));
    end else if (expected_tiles.size() == 0) begin
      report_error("an output tile arrived that no job asked for");
    end else begin
      code = expected_tiles.pop_front();
      image = code & 255;
      mismatches = 0;
      for (int b = 0; b < OUT_BEATS && code < 512; b++) begin
        beat = received[(receive_count - OUT_BEATS + b) % OUT_BEATS];
        if (beat !== output_beats[image][b]) begin
          if (mismatches < 4) begin
            $display("  %s beat %0d (row %0d, pixels %0d..%0d): got %016h, expected %016h", image_name(image), b,
                     b / OUT_ROW_BEATS, 4 * (b % OUT_ROW_BEATS), 4 * (b % OUT_ROW_BEATS) + 3, beat, output_beats[image][b]);
          end
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        report_error($sformatf("output tile %s: %0d of 900 beats differ", image_name(image), mismatches));
      end else if (code >= 512) begin
        $display("output tile of 900 beats, data not compared, cycle %0d", cycle);
        code -= 512;
      end else begin
        $display("output tile %s matches, cycle %0d", image_name(image), cycle);
      end
      if (code >= 256) begin
        output_quiet = 1;
      end
    end
    receive_count = 0;
    cut_allowed = 0;
    tiles_received++;
    tlast_cycles.push_back(cycle);
    last_tlast_time = $realtime;
  endtask

  // irq and PREADY are 0 from the third pclk edge after presetn falls
  always @(posedge pclk) begin
    apb_reset_samples = {apb_reset_samples[1:0], presetn};
    if (monitors_on && apb_reset_samples == 3'b000 && irq && !irq_reset_reported) begin
      irq_reset_reported = 1;
      report_error($sformatf("irq is 1 at the third pclk edge after presetn fell at %0.3f ns", presetn_fall_time));
    end
    if (monitors_on && apb_reset_samples == 3'b000 && apb_pready && !pready_reset_reported) begin
      pready_reset_reported = 1;
      report_error($sformatf("apb_pready is 1 at the third pclk edge after presetn fell at %0.3f ns", presetn_fall_time));
    end
  end

  always @(posedge irq) begin
    irq_rise_time = $realtime;
  end

  // A master in the pclk domain drops its request when presetn falls
  always @(negedge presetn) begin
    if (apb_master_follows_reset) begin
      apb_psel <= 0;
      apb_penable <= 0;
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;

    rdata = 0;
    error = 0;
    aborted = 0;
    @(posedge pclk);
    if (apb_master_follows_reset && !presetn) begin
      aborted = 1;
      return;
    end
    apb_setup_time = $realtime;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : 32'h0;
    apb_setup_count++;

    @(posedge pclk);
    if (apb_master_follows_reset && !presetn) begin
      aborted = 1;
      apb_psel <= 0;
      return;
    end
    apb_penable <= 1;

    // The request to the engine side rises at the next edge. A clk edge at
    // the same instant leaves the order of the two open, so such a request
    // is marked near.
    waits = 0;
    forever begin
      @(posedge pclk);
      if (waits == 0) begin
        apb_request_cycle = cycle;
        apb_request_near = $realtime - clk_rise_time < EDGE_MARGIN_NS
                           || clk_rise_time + clk_period_ns - $realtime < EDGE_MARGIN_NS;
        -> apb_request;
      end
      if (apb_master_follows_reset && !presetn) begin
        aborted = 1;
        apb_psel <= 0;
        apb_penable <= 0;
        return;
      end
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        bench_fail($sformatf("APB %s of %03h never completed", write ? "write" : "read", address));
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_access_cycles = waits + 2;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit aborted;

    apb_access(1, address, value, rdata, error, aborted);
    check(!aborted && !error, $sformatf("write of %08h to %03h completed with PSLVERR", value, address));
  endtask

  task automatic write_refused(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit aborted;

    apb_access(1, address, value, rdata, error, aborted);
    check(!aborted && error, $sformatf("write of %08h to %03h completed without PSLVERR", value, address));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;

    apb_access(0, address, 0, value, error, aborted);
    check(!aborted && !error, $sformatf("read of %03h completed with PSLVERR", address));
  endtask

  task automatic check_access_cycles(int expected, string what);
    check(apb_access_cycles == expected, $sformatf("%s took %0d pclk cycles, expected %0d", what, apb_access_cycles, expected));
  endtask

  // The bridge sees the engine side's reset through a two-flop synchronizer.
  // It takes on an access set up at the last pclk edge before that reset and
  // refuses it 2 cycles late, or 1 cycle late if set up at the first edge after.
  task automatic check_refusal_cycles(string what);
    real after_ns;
    int expected;

    after_ns = apb_setup_time - engine_reset_time;
    check(apb_setup_time > engine_fall_time && engine_reset_time > engine_fall_time,
          $sformatf("%s was set up before rst_n fell or before the engine side took the reset", what));
    check(after_ns > EDGE_MARGIN_NS || after_ns < -EDGE_MARGIN_NS,
          $sformatf("%s was set up at the clk edge at which the reset takes hold, so its length is open", what));
    check(after_ns - PCLK_NS > EDGE_MARGIN_NS || after_ns - PCLK_NS < -EDGE_MARGIN_NS,
          $sformatf("%s was set up one pclk cycle after the reset took hold, so its length is open", what));
    expected = after_ns > PCLK_NS ? 2 : after_ns > 0.0 ? 3 : 4;
    refusal_lengths_seen[expected] = 1;
    check(apb_access_cycles == expected,
          $sformatf("%s, set up %0.3f ns after the engine side took the reset, took %0d pclk cycles, expected %0d",
                    what, after_ns, apb_access_cycles, expected));
  endtask

  task automatic read_refused(logic [11:0] address);
    logic [31:0] value;
    bit error;
    bit aborted;

    apb_access(0, address, 0, value, error, aborted);
    check(!aborted && error, $sformatf("read of %03h completed without PSLVERR", address));
    check(value == 0, $sformatf("refused read of %03h returned %08h, expected 0", address, value));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;

    read_register(address, value);
    check((value & mask) == (expected & mask), $sformatf("register %03h reads %08h, expected %08h", address, value & mask, expected & mask));
  endtask

  task automatic load_table(int table_index);
    for (int w = 0; w < TABLE_WORDS; w++) begin
      write_register(table_address(w), table_words[table_index][w]);
    end
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_irq_within(bit expected, int pclk_cycles, string reason);
    int waited;

    waited = 0;
    while (irq !== expected && waited < pclk_cycles) begin
      @(posedge pclk);
      waited++;
    end
    check(irq === expected, $sformatf("irq is %0d, expected %0d %s", irq, expected, reason));
  endtask

  // Stream stimulus
  task automatic queue_input(int image, int beats, bit with_last, bit job_end);
    logic [63:0] data;

    for (int b = 0; b < beats; b++) begin
      data = b < IN_BEATS ? input_beats[image][b] : {next_random(), next_random()};
      source_queue.push_back({job_end && b == beats - 1, with_last && b == beats - 1, data});
    end
  endtask

  task automatic queue_tile(int image, bit job_end = 0);
    queue_input(image, IN_BEATS, 1, job_end);
  endtask

  task automatic expect_tile(int image, bit job_end = 0, bit compared = 1);
    expected_tiles.push_back(image + (job_end ? 256 : 0) + (compared ? 0 : 512));
  endtask

  task automatic mark_job_end();
    logic [65:0] entry;

    entry = source_queue[source_queue.size() - 1];
    entry[65] = 1;
    source_queue[source_queue.size() - 1] = entry;
  endtask

  task automatic wait_input_sent();
    while (source_queue.size() > 0 || source_holding) begin
      wait_clk(4);
    end
  endtask

  task automatic wait_outputs();
    while (expected_tiles.size() > 0) begin
      wait_clk(8);
    end
  endtask

  // Jobs
  task automatic start_job(int tiles);
    write_register(ADDR_JOB_TILES, tiles);
    if (tiles > 0) begin
      input_quiet = 0;
      output_quiet = 0;
      input_quiet_reported = 0;
      output_quiet_reported = 0;
    end
    tlast_cycles.delete();
    first_beat_cycles.delete();
    ready_rise_cycles.delete();
    write_register(ADDR_CTRL, 1);
  endtask

  task automatic finish_job(logic [31:0] expected_int_status = 32'h1);
    logic [31:0] status;

    wait_outputs();
    wait_pclk(2);
    read_register(ADDR_STATUS, status);
    check(status[0] == 0, "STATUS.BUSY is 1 after the last output beat of the job");
    check_register(ADDR_INT_STATUS, expected_int_status);
  endtask

  task automatic run_case(int image);
    load_table(table_of(image));
    queue_tile(image, 1);
    expect_tile(image, 1);
    start_job(1);
    finish_job();
    write_register(ADDR_INT_STATUS, 32'h3);
  endtask

  // An access whose request is not near a clk edge, with the edge at which
  // its access cycle begins (the third clk edge after the request rises)
  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output longint unsigned access_edge, output logic [31:0] rdata, output bit error);
    bit aborted;
    bit placed;

    placed = 0;
    while (!placed) begin
      fork
        apb_access(write, address, wdata, rdata, error, aborted);
        begin
          @(apb_request);
          placed = !apb_request_near;
          access_edge = apb_request_cycle + 3;
          if (placed) begin
            -> timed_request;
          end
        end
      join
      check(!aborted, $sformatf("timed access to %03h aborted", address));
      if (!placed) begin
        wait_pclk(8);
      end
    end
  endtask

  // One case whose last output beat is held, then taken `lead` edges before
  // the access cycle of one access begins
  task automatic end_job_against(int image, bit write, logic [11:0] address, logic [31:0] wdata, int lead,
                                 output logic [31:0] rdata, output bit error);
    longint unsigned access_edge;

    load_table(table_of(image));
    queue_tile(image, 1);
    expect_tile(image, 1);
    sink_transfer_cycle = NEVER;
    sink_hold_last = 1;
    start_job(1);
    while (!(receive_count == OUT_BEATS - 1 && m_axis_tvalid)) begin
      @(negedge clk);
    end
    fork
      timed_access(write, address, wdata, access_edge, rdata, error);
      begin
        @(timed_request);
        sink_transfer_cycle = apb_request_cycle + 3 - longint'(lead);
      end
    join
    wait_outputs();
    sink_hold_last = 0;
    check(tlast_cycles.size() == 1 && tlast_cycles[0] + longint'(lead) == access_edge,
          $sformatf("%s: the last beat was not taken %0d edges before the access cycle", image_name(image), lead));
  endtask

  // The stream source shares the system reset, so it drops its beats when both resets fall
  task automatic pulse_reset(bit engine, bit apb, real length_ns);
    if (engine) begin
      rst_n = 0;
      engine_fall_time = $realtime;
    end
    if (apb) begin
      presetn = 0;
      presetn_fall_time = $realtime;
    end
    if (engine && apb) begin
      source_flush_request = 1;
    end
    #(length_ns);
    if (engine) begin
      rst_n = 1;
    end
    if (apb) begin
      presetn = 1;
    end
  endtask

  task automatic check_reset_values(bit engine_side);
    check_register(ADDR_CTRL, 0);
    check_register(ADDR_STATUS, 0);
    check_register(ADDR_INFO, INFO_VALUE);
    if (engine_side) begin
      check_register(ADDR_INT_STATUS, 0);
      check_register(ADDR_INT_ENABLE, 0);
      check_register(ADDR_JOB_TILES, 0);
      for (int w = 0; w < TABLE_WORDS; w += 13) begin
        check_register(table_address(w), 0);
      end
    end
  endtask

  // Sustained workload: four frame tiles in one job, output never held off
  task automatic test_workload();
    logic [31:0] status;
    logic [31:0] info;
    longint unsigned tile_cycles;
    longint unsigned take_latency [3];
    realtime started;
    int seen;

    load_table(WORKLOAD);
    write_register(ADDR_INT_ENABLE, 1);
    for (int i = 0; i < 4; i++) begin
      queue_tile(WORKLOAD + i, i == 3);
      expect_tile(WORKLOAD + i, i == 3);
    end
    started = $realtime;
    start_job(4);

    // STATUS counts the tiles sent
    seen = 0;
    while (seen < 3) begin
      wait_clk(16);
      if (tiles_received > seen) begin
        seen = tiles_received;
        read_register(ADDR_STATUS, status);
        check(status[0] == 1, $sformatf("STATUS.BUSY is 0 after %0d of 4 tiles", seen));
        check(status[31:16] == 16'(seen), $sformatf("STATUS counts %0d tiles sent, expected %0d", status[31:16], seen));
      end
    end

    finish_job();
    check_register(ADDR_STATUS, {16'd4, 16'd0});
    check_irq_within(1, 5, "after DONE with its interrupt enabled");
    check(tlast_cycles.size() == 4, "the workload did not give four output TLASTs");

    read_register(ADDR_INFO, info);
    tile_cycles = (tlast_cycles[3] - tlast_cycles[1] + 1) / 2;
    $display("output TLAST intervals: %0d %0d %0d cycles", tlast_cycles[1] - tlast_cycles[0],
             tlast_cycles[2] - tlast_cycles[1], tlast_cycles[3] - tlast_cycles[2]);

    // Input taken to first output beat
    // Tile 0 starts from idle and tiles 1 and 2 at the end of the previous
    // pass 4, but each takes its input one cycle before its first pass-1 read,
    // and with the output never held off the rest is the same walk. A rise of
    // TREADY after a tile's last beat marks the take, so the three latencies
    // must be equal.
    check(ready_rise_cycles.size() == 4 && first_beat_cycles.size() == 4,
          $sformatf("the workload gave %0d TREADY rises and %0d output tiles, expected 4 of each",
                    ready_rise_cycles.size(), first_beat_cycles.size()));
    if (ready_rise_cycles.size() == 4 && first_beat_cycles.size() == 4) begin
      for (int i = 0; i < 3; i++) begin
        take_latency[i] = first_beat_cycles[i] - ready_rise_cycles[i + 1];
      end
      $display("input taken to first output beat: %0d %0d %0d cycles", take_latency[0], take_latency[1], take_latency[2]);
      check(take_latency[0] == take_latency[1] && take_latency[1] == take_latency[2],
            "tiles took different times from the take of their input to their first output beat");
    end

    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE tiles %0d", info[7:0]);
    $display("FIGURE workload_start_ns %0.1f", started);
    $display("FIGURE workload_end_ns %0.1f", last_tlast_time);
    check(info[7:0] == 8'(BENCH_TILES), $sformatf("INFO reports %0d tiles, the bench top has %0d", info[7:0], BENCH_TILES));
    check(tile_cycles * info[7:0] <= TARGET_TILE_CYCLES * TARGET_TILES,
          $sformatf("%0d cycles per frame tile at %0d tiles is %0d at 16 tiles, over the 6120 target",
                    tile_cycles, info[7:0], tile_cycles * info[7:0] / TARGET_TILES));
  endtask

  // Idle: tables loaded, clocks running, a tile offered but no job
  task automatic test_idle();
    realtime started;

    load_table(WORKLOAD);
    write_register(ADDR_INT_ENABLE, 3);
    queue_tile(WORKLOAD);
    wait_pclk(4);
    started = $realtime;
    $display("FIGURE idle_start_ns %0.1f", started);
    wait_clk(11000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check(source_accepted == 0, "an input beat was taken with no job running");
    check(tiles_received == 0 && receive_count == 0, "an output beat was sent with no job running");
    check_register(ADDR_STATUS, 0);
    check_register(ADDR_INT_STATUS, 0);
    check(irq === 0, "irq is 1 with nothing pending");
  endtask

  // Each single-tile case with its own table. Each job ends against one
  // access, whose access cycle begins at the edge at which the job's last
  // beat is taken (lead 0) or at the edge after it (lead 1).
  task automatic test_cases();
    logic [31:0] rdata;
    bit error;

    // STATUS read
    end_job_against(0, 0, ADDR_STATUS, 0, 0, rdata, error);
    check(!error && rdata == 32'h0000_0001,
          $sformatf("STATUS read at the last beat's edge returned %08h, expected BUSY 1 and no tile sent", rdata));
    finish_job();
    write_register(ADDR_INT_STATUS, 32'h3);

    end_job_against(1, 0, ADDR_STATUS, 0, 1, rdata, error);
    check(!error && rdata == 32'h0001_0000,
          $sformatf("STATUS read one edge after the last beat returned %08h, expected BUSY 0 and one tile sent", rdata));
    finish_job();
    write_register(ADDR_INT_STATUS, 32'h3);

    // START and JOB_TILES
    end_job_against(2, 1, ADDR_CTRL, 32'h1, 0, rdata, error);
    check(error, "a START at the last beat's edge completed without PSLVERR");
    finish_job();
    check_register(ADDR_STATUS, {16'd1, 16'd0});
    write_register(ADDR_INT_STATUS, 32'h3);

    end_job_against(3, 1, ADDR_JOB_TILES, 32'h7, 0, rdata, error);
    check(error, "a JOB_TILES write at the last beat's edge completed without PSLVERR");
    finish_job();
    check_register(ADDR_JOB_TILES, 32'h1);
    write_register(ADDR_INT_STATUS, 32'h3);

    end_job_against(4, 1, ADDR_JOB_TILES, 32'h7, 1, rdata, error);
    check(!error, "a JOB_TILES write one edge after the last beat completed with PSLVERR");
    finish_job();
    check_register(ADDR_JOB_TILES, 32'h7);
    write_register(ADDR_INT_STATUS, 32'h3);

    // Write-1-to-clear of DONE
    end_job_against(5, 1, ADDR_INT_STATUS, 32'h1, 0, rdata, error);
    check(!error, "a write to INT_STATUS completed with PSLVERR");
    finish_job(32'h1);
    write_register(ADDR_INT_STATUS, 32'h3);

    end_job_against(6, 1, ADDR_INT_STATUS, 32'h1, 1, rdata, error);
    check(!error, "a write to INT_STATUS completed with PSLVERR");
    finish_job(32'h0);
  endtask

  // Random input gaps and output back-pressure, with one long stall
  task automatic test_backpressure();
    source_gap_percent = random_range(20, 60);
    sink_ready_percent = random_range(30, 70);
    $display("input gaps %0d%%, output ready %0d%%", source_gap_percent, sink_ready_percent);
    load_table(WORKLOAD);
    for (int i = 0; i < 3; i++) begin
      queue_tile(WORKLOAD + (i + seed) % 4, i == 2);
      expect_tile(WORKLOAD + (i + seed) % 4, i == 2);
    end
    source_transfer_cycle = NEVER;
    source_hold_last = 1;
    sink_transfer_cycle = NEVER;
    sink_hold_last = 1;
    start_job(3);

    // Hold the output off long enough that the next tile's pass 2 must wait for GB
    while (tiles_received == 0 && receive_count < 20) begin
      wait_clk(1);
    end
    sink_stall_until = cycle + 4000;

    // The last beat of input tile 2 one edge before the last beat of output
    // tile 0, so that both tiles are counted in the same cycle
    while (!(source_queue.size() == 1 && !source_holding && receive_count == OUT_BEATS - 1 && m_axis_tvalid)) begin
      @(negedge clk);
    end
    source_transfer_cycle = cycle + 2;
    sink_transfer_cycle = cycle + 3;
    while (tiles_received == 0 || source_queue.size() > 0 || source_holding) begin
      @(negedge clk);
    end
    source_hold_last = 0;
    sink_hold_last = 0;
    check(tlast_cycles.size() == 1 && tlast_cycles[0] == source_taken_cycle + 1,
          "the last input beat of the job was not taken one edge before the first output tile's last beat");
    finish_job();
    check_register(ADDR_STATUS, {16'd3, 16'd0});
  endtask

  // TLAST early, late and missing, each setting FRAMING
  task automatic expect_framing(bit expected, string reason);
    logic [31:0] status;

    wait_clk(20);
    read_register(ADDR_INT_STATUS, status);
    check(status[1] == expected, $sformatf("INT_STATUS.FRAMING is %0d after %s", status[1], reason));
    if (expected) begin
      check_irq_within(1, 5, {"with FRAMING pending after ", reason});
      write_register(ADDR_INT_STATUS, 32'h2);
      check_register(ADDR_INT_STATUS, 0, 32'h2);
    end
  endtask

  // A one-beat tile with TLAST taken `lag` edges after the access cycle of a
  // write-1-to-clear of FRAMING begins
  task automatic clear_against_framing(int lag, bit expected);
    longint unsigned access_edge;
    logic [31:0] rdata;
    bit error;

    source_transfer_cycle = NEVER;
    source_hold_last = 1;
    queue_input(WORKLOAD + 3, 1, 1, 0);
    fork
      timed_access(1, ADDR_INT_STATUS, 32'h2, access_edge, rdata, error);
      begin
        @(timed_request);
        source_transfer_cycle = apb_request_cycle + 3 + longint'(lag);
      end
    join
    wait_input_sent();
    source_hold_last = 0;
    check(source_taken_cycle == access_edge + longint'(lag),
          $sformatf("the TLAST beat was not taken %0d edges after the clear's access cycle began", lag));
    wait_clk(20);
    read_register(ADDR_INT_STATUS, rdata);
    check(rdata[1] == expected, $sformatf("INT_STATUS.FRAMING is %0d after a TLAST error %0d edges after its clear",
                                          rdata[1], lag));
  endtask

  task automatic test_tlast();
    load_table(WORKLOAD);
    write_register(ADDR_INT_ENABLE, 2);
    for (int i = 0; i < 4; i++) begin
      expect_tile(WORKLOAD + i, i == 3);
    end
    start_job(4);

    // FRAMING raised in the cycle before, in and after the clear's access cycle
    clear_against_framing(-1, 0);
    clear_against_framing(0, 1);
    clear_against_framing(1, 1);
    write_register(ADDR_INT_STATUS, 32'h2);
    check_irq_within(0, 5, "after FRAMING was cleared");

    queue_input(WORKLOAD + 3, 700, 1, 0);
    wait_input_sent();
    expect_framing(1, "TLAST on beat 700");
    check_irq_within(0, 5, "after FRAMING was cleared");

    queue_input(WORKLOAD + 3, 1, 1, 0);
    wait_input_sent();
    expect_framing(1, "TLAST on the first beat");

    queue_input(WORKLOAD + 3, IN_BEATS - 1, 1, 0);
    wait_input_sent();
    expect_framing(1, "TLAST on beat 1443");

    queue_tile(WORKLOAD);
    wait_input_sent();
    expect_framing(0, "a whole tile following an early TLAST");

    queue_input(WORKLOAD + 1, IN_BEATS + 5, 1, 0);
    wait_input_sent();
    expect_framing(1, "TLAST five beats late");
    check_irq_within(0, 5, "after FRAMING was cleared");

    queue_input(WORKLOAD + 2, IN_BEATS, 0, 0);
    wait_input_sent();
    expect_framing(1, "beat 1444 without TLAST");

    // This whole tile is discarded, since its TLAST ends the search for the missing one
    queue_tile(WORKLOAD + 3);
    wait_input_sent();
    expect_framing(0, "the beats discarded after a missing TLAST");

    queue_tile(WORKLOAD + 3, 1);
    wait_input_sent();
    expect_framing(0, "a whole tile following a discarded one");
    finish_job();
    check_irq_within(0, 5, "with only DONE pending and not enabled");

    // Beats up to the TLAST are taken even after the job has its only tile
    write_register(ADDR_INT_STATUS, 32'h3);
    expect_tile(WORKLOAD + 1, 1);
    start_job(1);
    queue_input(WORKLOAD + 1, IN_BEATS, 0, 0);
    queue_input(WORKLOAD + 2, 30, 1, 1);
    wait_input_sent();
    expect_framing(1, "the only tile of a job without TLAST");
    finish_job();
  endtask

  // Register map, access rules and the interrupt
  task automatic test_registers();
    logic [31:0] pattern [TABLE_WORDS];
    logic [31:0] value;
    logic [11:0] unmapped [15] = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h128, 12'h13C, 12'h168, 12'h1E8,
                                   12'h1FC, 12'h200, 12'h210, 12'h400, 12'h800, 12'h810, 12'hFFC};
    real irq_delay;

    // Reset values
    check_reset_values(1);
    for (int w = 0; w < TABLE_WORDS; w++) begin
      check_register(table_address(w), 0);
    end
    check(irq === 0, "irq is 1 after reset");

    // Read and write
    write_register(ADDR_JOB_TILES, 32'hFFFF_FFFF);
    check_register(ADDR_JOB_TILES, 32'h0000_FFFF);
    write_register(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_INT_ENABLE, 32'h0000_0003);
    write_register(ADDR_INT_ENABLE, 0);
    for (int w = 0; w < TABLE_WORDS; w++) begin
      pattern[w] = next_random();
      write_register(table_address(w), pattern[w]);
    end
    for (int w = 0; w < TABLE_WORDS; w++) begin
      check_register(table_address(w), pattern[w] & table_mask(w));
    end

    // Address bits 1:0 are ignored
    write_register(ADDR_JOB_TILES | 12'h3, 32'h0000_0042);
    check_register(ADDR_JOB_TILES, 32'h0000_0042);
    check_register(ADDR_JOB_TILES | 12'h1, 32'h0000_0042);
    write_register(ADDR_JOB_TILES, 32'h0000_1234);

    // Read-only and write-only registers
    write_refused(ADDR_STATUS, 32'hFFFF_FFFF);
    check_register(ADDR_STATUS, 0);
    write_refused(ADDR_INFO, 32'hFFFF_FFFF);
    check_register(ADDR_INFO, INFO_VALUE);
    write_register(ADDR_CTRL, 0);
    check_register(ADDR_CTRL, 0);
    check_register(ADDR_STATUS, 0);
    check_register(ADDR_INT_STATUS, 0);

    // Unmapped addresses, which must not alias onto mapped ones
    foreach (unmapped[i]) begin
      write_refused(unmapped[i], 32'hFFFF_FFFF);
      read_refused(unmapped[i]);
    end
    check_register(ADDR_JOB_TILES, 32'h0000_1234);
    check_register(ADDR_INT_ENABLE, 0);
    check_register(ADDR_INT_STATUS, 0);
    check_register(ADDR_STATUS, 0);
    for (int w = 0; w < TABLE_WORDS; w++) begin
      check_register(table_address(w), pattern[w] & table_mask(w));
    end

    // DONE at once for an empty job, W1C and the interrupt enables
    write_register(ADDR_JOB_TILES, 0);
    write_register(ADDR_CTRL, 1);
    check_register(ADDR_INT_STATUS, 32'h1);
    check_register(ADDR_STATUS, 0);
    wait_pclk(5);
    check(irq === 0, "irq is 1 with DONE pending but not enabled");
    write_register(ADDR_INT_ENABLE, 2);
    wait_pclk(5);
    check(irq === 0, "irq is 1 with only FRAMING enabled and DONE pending");
    write_register(ADDR_INT_ENABLE, 1);
    check_irq_within(1, 5, "after enabling the pending DONE");
    write_register(ADDR_INT_STATUS, 32'h2);
    check_register(ADDR_INT_STATUS, 32'h1);
    write_register(ADDR_INT_STATUS, 0);
    check_register(ADDR_INT_STATUS, 32'h1);
    wait_pclk(2);
    check(irq === 1, "irq fell without DONE being cleared");
    write_register(ADDR_INT_STATUS, 32'h1);
    check_register(ADDR_INT_STATUS, 0);
    check_irq_within(0, 5, "after DONE was cleared");

    // Configuration writes and START while busy
    load_table(0);
    expect_tile(0, 1);
    start_job(1);
    check_register(ADDR_STATUS, 32'h1);
    write_refused(ADDR_CTRL, 32'h1);
    check_access_cycles(6, "a START refused while busy");
    write_refused(ADDR_CTRL, 32'h0);
    check_register(ADDR_CTRL, 0);
    check_register(ADDR_INFO, INFO_VALUE);
    write_refused(ADDR_JOB_TILES, 32'h5);
    check_access_cycles(6, "a JOB_TILES write refused while busy");
    check_register(ADDR_JOB_TILES, 32'h1);
    write_refused(table_address(3), ~table_words[0][3]);
    check_access_cycles(6, "a table write refused while busy");
    write_refused(table_address(39), ~table_words[0][39]);
    write_refused(table_address(21), ~table_words[0][21]);
    check_register(table_address(3), table_words[0][3]);
    check_register(table_address(39), table_words[0][39]);
    check_register(table_address(21), table_words[0][21]);
    write_refused(ADDR_STATUS, 32'h0);
    write_refused(ADDR_INFO, 32'h0);
    write_register(ADDR_INT_ENABLE, 32'h1);
    check_register(ADDR_INT_ENABLE, 32'h1);
    write_register(ADDR_INT_STATUS, 32'h3);
    check_register(ADDR_STATUS, 32'h1);

    // The tile is offered only now, so the job was busy through every write above
    queue_tile(0, 1);
    wait_outputs();
    wait_pclk(6);
    irq_delay = irq_rise_time - last_tlast_time;
    check(irq === 1 && irq_delay >= PCLK_NS && irq_delay <= 3.5 * PCLK_NS + 3.0 * clk_period_ns,
          $sformatf("irq rose %0.1f ns after the last output beat, expected 2 to 3 pclk cycles", irq_delay));
    finish_job();
    check_register(ADDR_STATUS, {16'd1, 16'd0});

    // The refused START left nothing behind
    wait_clk(300);
    check_register(ADDR_STATUS, {16'd1, 16'd0});
    write_register(ADDR_INT_STATUS, 32'h1);
    check_irq_within(0, 5, "after DONE was cleared");
    check_register(ADDR_INT_STATUS, 0);
  endtask

  // An access refused while rst_n is low, whose setup phase begins at the
  // given pclk edge after rst_n falls fall_ns after a pclk edge
  task automatic refuse_after_fall(real fall_ns, int setup_edge, bit write);
    string what;

    what = $sformatf("set up at pclk edge %0d after rst_n fell %0.1f ns into a pclk cycle", setup_edge, fall_ns);
    what = {write ? "a write " : "a read ", what};
    @(posedge pclk);
    #(fall_ns);
    fork
      pulse_reset(1, 0, MIN_RESET_NS);
      begin
        wait_pclk(setup_edge - 1);
        if (write) begin
          write_refused(ADDR_JOB_TILES, 32'h7);
        end else begin
          read_refused(ADDR_INFO);
        end
        check_refusal_cycles(what);
      end
    join
    wait_pclk(8);
    check_register(ADDR_JOB_TILES, 0);
  endtask

  // rst_n alone: while idle, then in mid-traffic on both streams
  task automatic test_reset_clk();
    logic [31:0] rdata;
    bit error;
    bit aborted;

    // While idle, with an access during reset and one in the first cycle after it
    load_table(WORKLOAD);
    write_register(ADDR_INT_ENABLE, 3);
    write_register(ADDR_JOB_TILES, 5);
    queue_tile(WORKLOAD);
    input_quiet = 1;
    output_quiet = 1;
    @(posedge pclk);
    #(3.3);
    fork
      pulse_reset(1, 0, MIN_RESET_NS);
      begin
        #(5.0);
        write_refused(ADDR_JOB_TILES, 32'h7);
        check_refusal_cycles("a write refused during rst_n");
      end
    join
    wait_pclk(8);
    check_reset_values(1);
    check(irq === 0, "irq is 1 after rst_n");
    write_register(ADDR_INT_ENABLE, 1);
    @(posedge pclk);
    #(6.1);
    pulse_reset(1, 0, MIN_RESET_NS);
    write_refused(ADDR_INT_ENABLE, 32'h3);
    check_refusal_cycles("a write refused in the first pclk cycle after rst_n");
    wait_pclk(8);
    check_reset_values(1);

    // First normal access after rst_n, with one refused during the reset
    // rst_n rises 5 ns before a pclk edge, so at the nominal clocks the
    // engine side is seen alive from the second pclk edge after the rise. An
    // access set up at that edge completes normally, and the refusal during
    // the reset must not hold it back.
    @(posedge pclk);
    #(5.0);
    fork
      pulse_reset(1, 0, MIN_RESET_NS);
      begin
        #(1.0);
        read_refused(ADDR_INFO);
        check_refusal_cycles("a read refused during rst_n");
      end
    join
    wait_pclk(1);
    apb_access(0, ADDR_INFO, 0, rdata, error, aborted);
    check(!aborted && !error && rdata == INFO_VALUE,
          $sformatf("INFO read set up at the second pclk edge after rst_n rose: %s, %08h",
                    aborted ? "aborted" : error ? "PSLVERR" : "OKAY", rdata));
    wait_pclk(8);

    // Refusals set up at the second pclk edge after a fall early in a pclk
    // cycle, and at the first three after a fall 1 ns before a pclk edge. The
    // first edge after the late fall comes before the engine side's reset.
    refuse_after_fall(3.3, 2, 1);
    refuse_after_fall(9.0, 1, 1);
    refuse_after_fall(9.0, 2, 0);
    refuse_after_fall(9.0, 3, 1);
    check(refusal_lengths_seen == 3'b111,
          $sformatf("refusals during rst_n took only some of 2, 3 and 4 cycles (%03b)", refusal_lengths_seen));
    check_reset_values(1);

    // A job of three tiles, cut while tile 0 leaves and tile 2 arrives
    load_table(WORKLOAD);
    write_register(ADDR_INT_ENABLE, 3);
    queue_tile(WORKLOAD + 1);
    queue_tile(WORKLOAD + 2, 1);
    for (int i = 0; i < 3; i++) begin
      expect_tile(WORKLOAD + i, i == 2);
    end
    source_gap_percent = 50;
    start_job(3);
    while (tiles_received == 0 && receive_count < 450) begin
      wait_clk(1);
    end
    check(source_accepted > 2 * IN_BEATS && source_tile_beats > 0,
          $sformatf("input was not in the middle of tile 2 at the reset (%0d beats taken)", source_accepted));

    // A write in flight when rst_n falls may complete either way, and the reset clears it
    fork
      apb_access(1, ADDR_INT_ENABLE, 32'h1, rdata, error, aborted);
      begin
        @(posedge pclk);
        #(1.0 + 0.1 * random_below(80));
        pulse_reset(1, 0, MIN_RESET_NS);
      end
    join
    $display("INT_ENABLE write in flight at rst_n: %s", error ? "PSLVERR" : "OKAY");
    wait_pclk(8);
    check_register(ADDR_INT_ENABLE, 0);
    check_reset_values(1);

    // The rest of tile 2 ends early from the packer's view, so it is discarded
    load_table(WORKLOAD);
    write_register(ADDR_INT_ENABLE, 2);
    queue_tile(WORKLOAD + 3);
    queue_tile(WORKLOAD, 1);
    expect_tile(WORKLOAD + 3);
    expect_tile(WORKLOAD, 1);
    source_gap_percent = 0;
    start_job(2);
    finish_job(32'h3);

    // rst_n between two input tiles, so the next tile sets no FRAMING
    pulse_reset(1, 0, MIN_RESET_NS);
    wait_pclk(8);
    check_reset_values(1);
    load_table(WORKLOAD);
    write_register(ADDR_INT_ENABLE, 3);
    queue_tile(WORKLOAD + 2, 1);
    expect_tile(WORKLOAD + 2, 1);
    start_job(1);
    finish_job();

    // Reads with rst_n falling anywhere in the access
    wait_pclk(8);
    reads_across_reset();
  endtask

  // presetn alone in mid-traffic: the engine keeps running
  task automatic poll_status();
    logic [31:0] rdata;
    bit error;
    bit aborted;

    while (!traffic_stop) begin
      apb_access(0, ADDR_STATUS, 0, rdata, error, aborted);
      if (aborted) begin
        wait (presetn === 1);
        apb_access(0, ADDR_STATUS, 0, rdata, error, aborted);
        check(error, "a read in the first pclk cycle after presetn completed without PSLVERR");
        wait_pclk(8);
      end else begin
        check(!error, "a STATUS read completed with PSLVERR");
        check(rdata[0] == 1, "STATUS.BUSY is 0 while the job runs");
      end
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;

    load_table(WORKLOAD);
    write_register(ADDR_INT_ENABLE, 2);
    queue_input(WORKLOAD + 1, 100, 1, 0);
    for (int i = 1; i < 4; i++) begin
      queue_tile(WORKLOAD + i, i == 3);
      expect_tile(WORKLOAD + i, i == 3);
    end
    source_gap_percent = 60;
    sink_ready_percent = 70;
    start_job(3);
    wait (source_accepted >= 100);
    check_irq_within(1, 8, "with FRAMING pending from an early TLAST");

    // A reset during STATUS polling, with both streams busy
    traffic_stop = 0;
    fork
      poll_status();
      begin
        while (tiles_received == 0 && receive_count < 300) begin
          wait_clk(1);
        end
        check(source_tile_beats > 0, "input was not in the middle of a tile at presetn");
        #(0.1 * random_below(90));
        pulse_reset(0, 1, MIN_RESET_NS);
        check_irq_within(1, 8, "after presetn, with FRAMING still pending");
        wait_pclk(30);
        traffic_stop = 1;
      end
    join
    check_register(ADDR_JOB_TILES, 3);
    check_register(ADDR_INT_ENABLE, 2);
    check_register(table_address(17), table_words[WORKLOAD][17]);

    // An access in the first cycle after presetn, and one started during it
    @(posedge pclk);
    #(4.0);
    pulse_reset(0, 1, MIN_RESET_NS);
    write_refused(ADDR_INT_ENABLE, 32'h3);
    wait_pclk(8);
    check_register(ADDR_INT_ENABLE, 2);
    apb_master_follows_reset = 0;
    fork
      begin
        @(posedge pclk);
        #(2.0);
        pulse_reset(0, 1, MIN_RESET_NS);
      end
      begin
        @(negedge presetn);
        wait_pclk(2);
        write_refused(ADDR_INT_ENABLE, 32'h1);
      end
    join
    wait_pclk(8);
    check_register(ADDR_INT_ENABLE, 2);

    // Setup sampled at the second pclk edge after presetn falls, with the pin already low
    fork
      begin
        @(posedge pclk);
        #(2.0);
        pulse_reset(0, 1, MIN_RESET_NS);
      end
      begin
        @(negedge presetn);
        write_refused(ADDR_INT_ENABLE, 32'h1);
      end
    join
    apb_master_follows_reset = 1;
    wait_pclk(8);
    read_register(ADDR_INT_ENABLE, value);
    check(value == 2, $sformatf("a write refused with PSLVERR, started after presetn fell, changed INT_ENABLE to %0d", value));
    check(expected_tiles.size() > 0, "the job ended before the presetn checks");

    finish_job(32'h3);
  endtask

  // Each reset at its minimum length in each pclk cycle of a START write
  task automatic test_reset_start();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int write_cycles;
    int first_setup;
    string outcomes;

    // Length of an undisturbed START write
    write_register(ADDR_JOB_TILES, 0);
    write_register(ADDR_INT_ENABLE, 1);
    apb_access(1, ADDR_CTRL, 32'h1, rdata, error, aborted);
    write_cycles = apb_access_cycles;
    check(!error, "the reference START write completed with PSLVERR");
    $display("a START write spans %0d pclk cycles", write_cycles);
    write_register(ADDR_INT_STATUS, 32'h3);
    check_irq_within(0, 5, "after DONE was cleared");
    queue_tile(WORKLOAD);

    for (int variant = 0; variant < 3; variant++) begin
      bit engine;
      bit apb;

      engine = variant != 1;
      apb = variant != 0;
      outcomes = "";
      for (int k = 0; k <= write_cycles; k++) begin
        write_register(ADDR_JOB_TILES, engine ? 1 : 0);
        write_register(ADDR_INT_ENABLE, 1);
        write_register(ADDR_INT_STATUS, 32'h3);
        input_quiet = !engine;
        output_quiet = 1;
        input_quiet_reported = 0;
        first_setup = apb_setup_count;
        fork
          apb_access(1, ADDR_CTRL, 32'h1, rdata, error, aborted);
          begin
            wait (apb_setup_count != first_setup);
            wait_pclk(k);
            #(3.1);
            pulse_reset(engine, apb, MIN_RESET_NS);
          end
        join
        outcomes = {outcomes, aborted ? " aborted" : error ? " PSLVERR" : " OKAY"};
        wait_pclk(10);
        if (engine) begin
          check_register(ADDR_STATUS, 0);
          check_register(ADDR_INT_STATUS, 0);
          check_register(ADDR_JOB_TILES, 0);
          check_register(ADDR_INT_ENABLE, 0);
          check(irq === 0, "irq is 1 after rst_n");
        end else begin
          check_register(ADDR_STATUS, 0);
          check_register(ADDR_JOB_TILES, 0);
          check_register(ADDR_INT_ENABLE, 1);
          read_register(ADDR_INT_STATUS, rdata);
          check_irq_within(rdata[0], 5, "against DONE after presetn");
          write_register(ADDR_CTRL, 32'h1);
          check_register(ADDR_INT_STATUS, 32'h1);
        end
        if (engine && apb) begin
          queue_tile(WORKLOAD);
        end
      end
      $display("START write with %s reset in cycles 0..%0d:%s", variant == 0 ? "rst_n" : variant == 1 ? "presetn" : "both",
               write_cycles, outcomes);
    end

    // START in the first pclk cycle after each reset alone. JOB_TILES is 0,
    // so a START that took effect would set DONE.
    for (int variant = 0; variant < 2; variant++) begin
      write_register(ADDR_JOB_TILES, 0);
      write_register(ADDR_INT_STATUS, 32'h3);
      @(posedge pclk);
      #(3.1);
      pulse_reset(variant == 0, variant == 1, MIN_RESET_NS);
      write_refused(ADDR_CTRL, 32'h1);
      wait_pclk(8);
      read_register(ADDR_INT_STATUS, rdata);
      check(rdata == 0, $sformatf("a START in the first pclk cycle after %s took effect", variant == 0 ? "rst_n" : "presetn"));
    end

    // The engine still runs a tile after all of this
    write_register(ADDR_INT_STATUS, 32'h3);
    load_table(WORKLOAD);
    mark_job_end();
    expect_tile(WORKLOAD, 1);
    start_job(1);
    finish_job();
  endtask

  // Both resets together from a random state
  task automatic random_traffic();
    logic [31:0] rdata;
    bit error;
    bit aborted;

    while (!traffic_stop && presetn) begin
      case (random_below(4))
        0: apb_access(1, ADDR_INT_ENABLE, next_random(), rdata, error, aborted);
        1: apb_access(1, ADDR_INT_STATUS, next_random(), rdata, error, aborted);
        2: apb_access(0, table_address(random_below(TABLE_WORDS)), 0, rdata, error, aborted);
        default: apb_access(0, 12'(4 * random_below(6)), 0, rdata, error, aborted);
      endcase
      if (aborted) begin
        break;
      end
      check(!error, "an access during random traffic completed with PSLVERR");
      wait_pclk(random_below(6));
    end
  endtask

  task automatic test_reset_random();
    int tiles;
    int delay;
    int table_word;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    logic [31:0] value;

    for (int iteration = 0; iteration < 3; iteration++) begin
      bit random_table;

      // Random state, with a table that the vectors may not cover
      random_table = random_below(2) == 0;
      if (!random_table) begin
        load_table(WORKLOAD);
      end else begin
        for (int w = 0; w < TABLE_WORDS; w++) begin
          write_register(table_address(w), random_below(4) == 0 ? next_random() : table_words[WORKLOAD][w]);
        end
      end
      source_gap_percent = random_range(0, 70);
      sink_ready_percent = random_range(20, 100);
      tiles = random_range(1, 3);
      for (int i = 0; i < tiles; i++) begin
        int image;

        image = WORKLOAD + random_below(4);
        queue_tile(image, i == tiles - 1);
        expect_tile(image, i == tiles - 1, !random_table);
      end
      start_job(tiles);
      traffic_stop = 0;
      delay = random_below(14000);
      $display("iteration %0d: %0d tiles, gaps %0d%%, ready %0d%%, reset after %0d cycles", iteration, tiles,
               source_gap_percent, sink_ready_percent, delay);
      fork
        random_traffic();
        begin
          wait_clk(delay);
          #(0.05 + 0.01 * random_below(80));
          pulse_reset(1, 1, random_below(2) == 0 ? MIN_RESET_NS : MIN_RESET_NS + 0.1 * random_below(200));
          traffic_stop = 1;
        end
      join

      // First pclk cycle after both resets
      table_word = random_below(TABLE_WORDS);
      case (random_below(4))
        0: write_refused(ADDR_JOB_TILES, 32'h3);
        1: write_refused(ADDR_INT_ENABLE, 32'h3);
        2: write_refused(table_address(table_word), 32'hFFFF_FFFF);
        default: write_refused(ADDR_CTRL, 32'h1);
      endcase

      // Either outcome a few cycles later, with no effect on PSLVERR
      wait_pclk(random_below(6));
      value = 32'(random_range(1, 3));
      apb_access(1, ADDR_INT_ENABLE, value, rdata, error, aborted);
      wait_pclk(8);
      check_register(ADDR_INT_ENABLE, error ? 0 : value);
      write_register(ADDR_INT_ENABLE, 0);
      check_reset_values(1);
      check_register(table_address(table_word), 0);
      check(irq === 0, "irq is 1 after both resets");
      sink_ready_percent = 100;
      source_gap_percent = 0;
    end

    // A clean tile after the last reset
    run_case(random_below(CASES));
  endtask

  // One read with rst_n at its minimum length falling fall_ns after the
  // read's setup phase begins
  task automatic read_against_reset(logic [11:0] address, real fall_ns, output logic [31:0] rdata, output bit error);
    bit aborted;
    int first_setup;

    first_setup = apb_setup_count;
    fork
      apb_access(0, address, 0, rdata, error, aborted);
      begin
        wait (apb_setup_count != first_setup);
        #(fall_ns);
        pulse_reset(1, 0, MIN_RESET_NS);
      end
    join
    check(!aborted, $sformatf("read of %03h aborted with presetn high", address));
  endtask

  // rst_n in every part of a read, from its setup phase to its completion.
  // INFO and JOB_TILES take turns at 0.5 ns steps of the fall, so each is
  // read at 1 ns steps and the run stays short.
  task automatic reads_across_reset();
    logic [11:0] addresses [2] = '{ADDR_INFO, ADDR_JOB_TILES};
    logic [31:0] values [2] = '{INFO_VALUE, 32'h0000_65C9};
    string names [2] = '{"INFO", "JOB_TILES"};
    int okay_count [2] = '{0, 0};
    int refused_count [2] = '{0, 0};
    int wrong_count [2] = '{0, 0};
    logic [31:0] rdata;
    bit error;
    bit aborted;
    real span_ns;
    real fall_ns;
    int turn;

    // Length of an undisturbed read
    write_register(ADDR_JOB_TILES, values[1]);
    apb_access(0, ADDR_JOB_TILES, 0, rdata, error, aborted);
    check(!aborted && !error && rdata == values[1],
          $sformatf("undisturbed JOB_TILES read: %s, %08h", error ? "PSLVERR" : "OKAY", rdata));
    check_access_cycles(6, "an undisturbed JOB_TILES read");
    span_ns = PCLK_NS * apb_access_cycles;
    wait_pclk(2);

    for (int step = 0; 0.25 + 0.5 * step < span_ns; step++) begin
      turn = step % 2;
      fall_ns = 0.25 + 0.5 * step;

      // Every rst_n clears JOB_TILES
      if (addresses[turn] == ADDR_JOB_TILES) begin
        write_register(ADDR_JOB_TILES, values[turn]);
      end

      read_against_reset(addresses[turn], fall_ns, rdata, error);
      if (error) begin
        refused_count[turn]++;
      end else begin
        okay_count[turn]++;
        if (rdata !== values[turn]) begin
          wrong_count[turn]++;
          $display("%s read with rst_n falling %0.2f ns after its setup phase: OKAY with %08h, expected %08h",
                   names[turn], fall_ns, rdata, values[turn]);
        end
      end

      // Normal accesses again from 8 pclk cycles after the rise
      wait_pclk(8);
    end

    for (int i = 0; i < 2; i++) begin
      $display("%s reads with rst_n falling in flight: %0d OKAY, %0d PSLVERR", names[i], okay_count[i],
               refused_count[i]);
      check(wrong_count[i] == 0, $sformatf("%0d of %0d %s reads answered OKAY returned a value other than %08h",
                                           wrong_count[i], okay_count[i], names[i], values[i]));
    end

    // The last reset cleared JOB_TILES
    check_register(ADDR_JOB_TILES, 0);
    check_register(ADDR_INFO, INFO_VALUE);
  endtask

  // Clocks
  task automatic run_clk();
    real high_ns;
    real low_ns;

    high_ns = real'($rtoi(clk_period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = real'($rtoi(clk_period_ns * 1000.0 + 0.5)) / 1000.0 - high_ns;
    forever begin
      #(low_ns);
      clk = 1;
      #(high_ns);
      clk = 0;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase_ns);
    forever begin
      pclk = 1;
      #(PCLK_NS / 2.0);
      pclk = 0;
      #(PCLK_NS / 2.0);
    end
  endtask

  task automatic run_watchdog(real limit_ns);
    #(limit_ns);
    bench_fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
  endtask

  function automatic real watchdog_ns(string name);
    case (name)
      "workload": return 60000.0;
      "idle": return 30000.0;
      "cases": return 150000.0;
      "backpressure": return 80000.0;
      "tlast": return 80000.0;
      "registers": return 60000.0;
      "reset_clk": return 110000.0;
      "reset_apb": return 80000.0;
      "reset_start": return 60000.0;
      "reset_random": return 120000.0;
      default: return 1000.0;
    endcase
  endfunction

  initial begin
    // The design's assertions hold from the power-on reset on. From a random
    // start state they would fire before that reset has acted.
    $assertoff;

    // Settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.909;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0DCD);
    if (random_state == 0) begin
      random_state = 1;
    end
    pclk_phase_ns = 2.731 + 0.1 * random_below(40);

    // Bench state
    error_count = 0;
    bench_failed = 0;
    monitors_on = 0;
    cycle = 0;
    source_holding = 0;
    source_current = '0;
    source_flush_request = 0;
    source_gap_percent = 0;
    source_tile_beats = 0;
    source_accepted = 0;
    source_hold_last = 0;
    source_transfer_cycle = 0;
    source_taken_cycle = 0;
    sink_ready_percent = 100;
    sink_stall_until = 0;
    receive_count = 0;
    cut_allowed = 0;
    tiles_received = 0;
    ready_seen = 0;
    last_tlast_time = 0;
    output_stalled = 0;
    stalled_data = '0;
    stalled_last = 0;
    sink_hold_last = 0;
    sink_transfer_cycle = 0;
    engine_reset_samples = 3'b000;
    apb_reset_samples = 3'b000;
    engine_reset_taken = 1;
    input_quiet = 1;
    output_quiet = 1;
    input_quiet_reported = 0;
    output_quiet_reported = 0;
    irq_reset_reported = 0;
    pready_reset_reported = 0;
    apb_master_follows_reset = 1;
    apb_setup_count = 0;
    apb_access_cycles = 0;
    traffic_stop = 0;
    irq_rise_time = 0;
    presetn_fall_time = 0;
    engine_fall_time = 0;
    engine_reset_time = 0;
    apb_setup_time = 0;
    refusal_lengths_seen = 0;
    apb_request_cycle = 0;
    apb_request_near = 0;
    clk_rise_time = 0;

    // Pins at power-up
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    s_axis_tdata = '0;
    s_axis_tvalid = 0;
    s_axis_tlast = 0;
    m_axis_tready = 0;
    apb_paddr = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    $display("test %s, seed %0d, clk %0.3f ns, pclk phase %0.1f ns, %0d tiles", test_name, seed, clk_period_ns,
             pclk_phase_ns, BENCH_TILES);
    fork
      run_clk();
      run_pclk();
      run_watchdog(watchdog_ns(test_name));
    join_none
    load_vectors();

    // Power-on reset of both domains
    #(60.0);
    presetn = 1;
    #(7.3);
    rst_n = 1;
    wait_pclk(10);
    monitors_on = 1;
    $asserton;

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "cases": test_cases();
      "backpressure": test_backpressure();
      "tlast": test_tlast();
      "registers": test_registers();
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_start": test_reset_start();
      "reset_random": test_reset_random();
      default: bench_fail({"unknown test ", test_name});
    endcase

    wait_clk(20);
    if (error_count > 0) begin
      bench_fail($sformatf("%0d errors", error_count));
    end
    if (!bench_failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end
