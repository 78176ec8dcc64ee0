// Result writer: gathers the tiles' results of one window into buffer words.
// The sequencer pushes the position of every window it issues, and each set of
// results pops the oldest one, so the writer needs no knowledge of the tile
// latency. A strip row is two words, written in consecutive cycles. At
// TILES = 12 an odd strip starts in the middle of a word, whose lower half is
// read back and merged before the write.
module rgf_writer #(
  parameter int TILES = 16,
  parameter int DEPTH_BITS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic                   window_push,
  input  logic [1:0]             window_pass,
  input  logic [7:0]             window_address,
  input  logic [1:0]             window_lane,
  input  logic                   window_odd,
  input  logic                   window_single,
  input  logic                   window_last,

  input  logic [TILES-1:0]       pix_valid,
  input  logic [TILES*2-1:0]     pix_pass,
  input  logic [TILES*16-1:0]    pix_data,

  output logic                   store_valid,
  output logic                   store_write,
  output logic                   store_buffer,
  output logic [7:0]             store_address,
  output logic [1:0]             store_lane,
  output logic [127:0]           store_data,
  input  logic [63:0]            merge_data,

  output logic                   pass_written,
  output logic [1:0]             pass_written_tag,
  output logic                   out_start
);

  localparam int POINTER = DEPTH_BITS;
  localparam int DEPTH = 1 << DEPTH_BITS;

  typedef struct packed {
    logic [1:0] pass;
    logic [7:0] address;
    logic [1:0] lane;
    logic       odd;
    logic       single;
    logic       last;
  } window_t;

  // Window queue
  // Eight entries hold the windows between issue and result for a tile
  // latency of up to about 30 cycles; the overflow check below guards it.
  window_t              queue [DEPTH];
  window_t              head;
  window_t              entry;
  logic [POINTER-1:0]   write_pointer_q;
  logic [POINTER-1:0]   read_pointer_q;
  logic [POINTER:0]     count_q;
  logic                 pop;
  logic                 queue_clk;
  logic                 pointer_clk;

  assign entry.pass = window_pass;
  assign entry.address = window_address;
  assign entry.lane = window_lane;
  assign entry.odd = window_odd;
  assign entry.single = window_single;
  assign entry.last = window_last;

  assign pop = pix_valid[0];
  assign head = queue[read_pointer_q];

  rgf_clock_gate u_queue_gate (
    .clk      (clk),
    .enable   (window_push),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (window_push) begin
      queue[write_pointer_q] <= entry;
    end
  end

  rgf_clock_gate u_pointer_gate (
    .clk      (clk),
    .enable   (window_push || pop),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (window_push) begin
        write_pointer_q <= POINTER'(write_pointer_q + 1'b1);
      end
      if (pop) begin
        read_pointer_q <= POINTER'(read_pointer_q + 1'b1);
      end
      count_q <= count_q + (POINTER+1)'(window_push) - (POINTER+1)'(pop);
    end
  end

  // Queue and tile checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_overflow: assert (!(window_push && !pop && count_q == (POINTER+1)'(DEPTH)));
      queue_underflow: assert (!(pop && count_q == '0));
      tiles_in_step: assert (pix_valid == '0 || pix_valid == '1);
      pass_in_step: assert (!pop || pix_pass == {TILES{head.pass}});
    end
  end

  // Result capture
  // The lower half word is loaded again when an odd strip's merge read returns.
  window_t       window_q;
  logic [255:64] result_high_q;
  logic [63:0]   result_low_q;
  logic [255:0]  result_layout;
  logic          result_valid_q;
  logic          merge_wait_q;
  logic          merge_ready_q;
  logic          result_clk;
  logic          lower_clk;

  always_comb begin
    result_layout = '0;
    for (int k = 0; k < 16; k++) begin
      if (TILES == 12 && head.odd) begin
        if (k >= 4) begin
          result_layout[k*16 +: 16] = pix_data[(k-4)*16 +: 16];
        end
      end else if (k < TILES) begin
        result_layout[k*16 +: 16] = pix_data[k*16 +: 16];
      end
    end
  end

  rgf_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (pop),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (result_clk)
  );

  rgf_clock_gate u_lower_gate (
    .clk      (clk),
    .enable   (pop || merge_ready_q),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (lower_clk)
  );

  always_ff @(posedge result_clk) begin
    window_q <= head;
    result_high_q <= result_layout[255:64];
  end

  always_ff @(posedge lower_clk) begin
    result_low_q <= merge_ready_q ? merge_data : result_layout[63:0];
  end

  // Write sequence
  // An odd strip at TILES = 12 reads its first word back before writing it.
  // The second word is written in the cycle after the first, and write data
  // follows each request by one cycle.
  logic merge_request;
  logic write_request;
  logic second_write_q;
  logic data_high_q;
  logic last_write;

  assign merge_request = result_valid_q && window_q.odd;
  assign write_request = (result_valid_q && !window_q.odd) || merge_ready_q;
  assign last_write = (write_request && window_q.single) || second_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      merge_wait_q <= 1'b0;
      merge_ready_q <= 1'b0;
      second_write_q <= 1'b0;
      data_high_q <= 1'b0;
      pass_written <= 1'b0;
      out_start <= 1'b0;
    end else begin
      result_valid_q <= pop;
      merge_wait_q <= merge_request;
      merge_ready_q <= merge_wait_q;
      second_write_q <= write_request && !window_q.single;
      data_high_q <= second_write_q;
      pass_written <= last_write && window_q.last;
      out_start <= last_write && window_q.last && window_q.pass == 2'd3;
    end
  end

  // Buffer requests
  // A window's words go to GA for passes 1 and 3 and to GB for passes 2 and 4.
  assign store_valid = merge_request || write_request || second_write_q;
  assign store_write = write_request || second_write_q;
  assign store_buffer = window_q.pass[0];
  assign store_address = window_q.address + {7'd0, second_write_q && window_q.lane == 2'd2};
  assign store_lane = !second_write_q ? window_q.lane
                    : (window_q.lane == 2'd2) ? 2'd0 : window_q.lane + 2'd1;
  assign store_data = data_high_q ? result_high_q[255:128] : {result_high_q[127:64], result_low_q};
  assign pass_written_tag = window_q.pass;

endmodule
