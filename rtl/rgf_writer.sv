// Result writer: gathers the tiles' results of one window into buffer words.
// The sequencer pushes the position of every window it issues, and each set of
// results pops the oldest one, so the writer needs no knowledge of the tile
// latency. A strip row is two words. At TILES = 12 an odd strip starts in the
// middle of a word, whose lower half is read back and merged before the write.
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

  output logic                   write_valid,
  output logic                   write_buffer,
  output logic [7:0]             write_address,
  output logic [1:0]             write_lane,
  output logic [1:0]             write_mask,
  output logic [255:0]           write_data,

  output logic                   merge_valid,
  output logic                   merge_buffer,
  output logic [7:0]             merge_address,
  output logic [1:0]             merge_lane,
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
  logic         result_valid_q;
  logic         merge_wait_q;
  logic         merge_ready_q;
  window_t      window_q;
  logic [255:0] result_q;
  logic [255:0] result_layout;
  logic         result_clk;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      merge_wait_q <= 1'b0;
      merge_ready_q <= 1'b0;
      pass_written <= 1'b0;
      out_start <= 1'b0;
    end else begin
      result_valid_q <= pop;
      merge_wait_q <= merge_valid;
      merge_ready_q <= merge_wait_q;
      pass_written <= write_valid && window_q.last;
      out_start <= write_valid && window_q.last && window_q.pass == 2'd3;
    end
  end

  rgf_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (pop || merge_ready_q || write_valid),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (pop) begin
      window_q <= head;
      result_q <= result_layout;
    end else if (merge_ready_q) begin
      result_q[63:0] <= merge_data;
    end
    if (write_valid) begin
      pass_written_tag <= window_q.pass;
    end
  end

  // Buffer requests
  // A window's words go to GA for passes 1 and 3 and to GB for passes 2 and 4.
  assign merge_valid = result_valid_q && window_q.odd;
  assign merge_buffer = window_q.pass[0];
  assign merge_address = window_q.address;
  assign merge_lane = window_q.lane;

  assign write_valid = (result_valid_q && !window_q.odd) || merge_ready_q;
  assign write_buffer = window_q.pass[0];
  assign write_address = window_q.address;
  assign write_lane = window_q.lane;
  assign write_mask = {!window_q.single, 1'b1};
  assign write_data = result_q;

endmodule
