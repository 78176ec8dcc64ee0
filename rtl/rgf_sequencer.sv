// Strip, row and window walk of the four passes, pass changes and table loads.
// A counter stage walks pass, strip, center row and row code and issues one
// window row a cycle. Three register stages turn each row into the address,
// lane and pixel offset of its I and guidance reads, so the read requests and
// the swap strobe leave from flops. Before passes 2 to 4 the walk waits until
// the writer reports the previous pass written, and the table of the next pass
// is loaded into the copy that the pass before the current one has released.
module rgf_sequencer #(
  parameter int TILES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        next_full,
  input  logic        gb_busy,
  output logic        swap,

  input  logic        pass_written,
  input  logic [1:0]  pass_written_tag,

  output logic [1:0]  tbl_rd_pass,
  output logic [3:0]  tbl_rd_word,
  input  logic [31:0] tbl_rd_data,
  output logic        tile_wake,
  output logic        tbl_we,
  output logic        tbl_copy,
  output logic [3:0]  tbl_addr,
  output logic [31:0] tbl_data,

  output logic        read_valid,
  output logic [1:0]  read_pass,
  output logic [2:0]  read_code,
  output logic [7:0]  read_input_address,
  output logic [1:0]  read_input_lane,
  output logic [1:0]  read_input_offset,
  output logic        read_guide,
  output logic        read_guide_buffer,
  output logic [7:0]  read_guide_address,
  output logic [1:0]  read_guide_lane,
  output logic [1:0]  read_guide_offset,

  output logic        window_push,
  output logic [1:0]  window_pass,
  output logic [7:0]  window_address,
  output logic [1:0]  window_lane,
  output logic        window_odd,
  output logic        window_single,
  output logic        window_last
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_LOAD = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  // Pass geometry
  function automatic logic [6:0] first_row(input logic [1:0] tag);
    first_row = 7'd2 + {4'd0, tag, 1'b0};
  endfunction

  function automatic logic [6:0] last_row(input logic [1:0] tag);
    last_row = 7'd73 - {4'd0, tag, 1'b0};
  endfunction

  function automatic logic [2:0] last_strip(input logic [1:0] tag);
    if (TILES == 12) begin
      case (tag)
        2'd0: last_strip = 3'd6;
        2'd1: last_strip = 3'd5;
        2'd2: last_strip = 3'd5;
        default: last_strip = 3'd4;
      endcase
    end else begin
      last_strip = (tag < 2'd2) ? 3'd4 : 3'd3;
    end
  endfunction

  // Slots are counted in pairs of pixels, since every strip and first column is even
  function automatic logic [2:0] first_pair(input logic [1:0] tag);
    case (tag)
      2'd0: first_pair = 3'd0;
      2'd1: first_pair = 3'd1;
      2'd2: first_pair = 3'd3;
      default: first_pair = 3'd4;
    endcase
  endfunction

  // Guidance slot of a strip's first read column, relative to the strip
  function automatic logic guide_pair(input logic [1:0] tag);
    guide_pair = (tag == 2'd2);
  endfunction

  function automatic logic [6:1] strip_pair(input logic [2:0] strip);
    strip_pair = 6'(TILES / 2) * {3'd0, strip};
  endfunction

  // Word 10*row + word lies at address 3*row + (row + word) div 3, in lane
  // (row + word) mod 3. The division is done in base 4, one digit a step.
  function automatic logic [7:0] place(input logic [6:0] sum);
    logic [1:0] remainder;
    logic [3:0] partial;
    logic [5:0] quotient;
    remainder = {1'b0, sum[6]};
    quotient = '0;
    for (int i = 2; i >= 0; i--) begin
      partial = {remainder, sum[2*i +: 2]};
      quotient[2*i +: 2] = 2'(partial / 4'd3);
      remainder = 2'(partial % 4'd3);
    end
    place = {quotient, remainder};
  endfunction

  // Walk state
  logic [1:0] state_q;
  logic [1:0] pass_q;
  logic [2:0] strip_q;
  logic [6:0] row_q;
  logic [2:0] code_q;

  logic [1:0] state_next;
  logic [1:0] pass_next;
  logic [2:0] strip_next;
  logic [6:0] row_next;
  logic [2:0] code_next;

  logic       issue;
  logic       window_end;
  logic       strip_end;
  logic       pass_end;
  logic       start_pass;
  logic       swap_now;
  logic       drain_done;

  logic [3:0] pending_q;
  logic       load_pending_q;
  logic [1:0] load_tag_q;
  logic       loading_q;
  logic [3:0] load_word_q;
  logic       load_free;

  function automatic logic table_ready(input logic pending, input logic [1:0] tag, input logic [1:0] wanted);
    table_ready = !(pending && tag == wanted);
  endfunction

  assign issue = (state_q == STATE_RUN);
  assign window_end = (code_q == 3'd4);
  assign strip_end = window_end && (row_q == last_row(pass_q));
  assign pass_end = issue && strip_end && (strip_q == last_strip(pass_q));

  assign drain_done = !pending_q[pass_q - 2'd1]
                    && table_ready(load_pending_q, load_tag_q, pass_q)
                    && !(pass_q == 2'd1 && gb_busy);

  // Walk next state
  always_comb begin
    state_next = state_q;
    pass_next = pass_q;
    strip_next = strip_q;
    row_next = row_q;
    code_next = code_q;
    start_pass = 1'b0;
    swap_now = 1'b0;

    case (state_q)
      STATE_IDLE: begin
        if (next_full) begin
          state_next = STATE_LOAD;
        end
      end

      STATE_LOAD: begin
        if (table_ready(load_pending_q, load_tag_q, 2'd0)) begin
          state_next = STATE_RUN;
          start_pass = 1'b1;
          swap_now = 1'b1;
        end
      end

      STATE_DRAIN: begin
        if (drain_done) begin
          state_next = STATE_RUN;
          start_pass = 1'b1;
        end
      end

      default: begin
        if (!window_end) begin
          code_next = code_q + 3'd1;
        end else if (!strip_end) begin
          code_next = 3'd0;
          row_next = row_q + 7'd1;
        end else if (!pass_end) begin
          code_next = 3'd0;
          row_next = first_row(pass_q);
          strip_next = strip_q + 3'd1;
        end else begin
          code_next = 3'd0;
          strip_next = 3'd0;
          pass_next = pass_q + 2'd1;
          row_next = first_row(pass_q + 2'd1);
          if (pass_q != 2'd3) begin
            state_next = STATE_DRAIN;
          end else if (next_full && table_ready(load_pending_q, load_tag_q, 2'd0)) begin
            start_pass = 1'b1;
            swap_now = 1'b1;
          end else begin
            state_next = STATE_IDLE;
          end
        end
      end
    endcase
  end

  // Walk registers
  logic walk_clk;
  logic walk_enable;

  assign walk_enable = (state_q != STATE_IDLE) || next_full;

  rgf_clock_gate u_walk_gate (
    .clk      (clk),
    .enable   (walk_enable),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      pass_q <= 2'd0;
      strip_q <= 3'd0;
      row_q <= first_row(2'd0);
      code_q <= 3'd0;
    end else begin
      state_q <= state_next;
      pass_q <= pass_next;
      strip_q <= strip_next;
      row_q <= row_next;
      code_q <= code_next;
    end
  end

  // Passes with results still to be written
  logic [3:0] pending_set;
  logic [3:0] pending_clear;

  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    if (start_pass) begin
      pending_set[pass_next] = 1'b1;
    end
    if (pass_written) begin
      pending_clear[pass_written_tag] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q & ~pending_clear) | pending_set;
    end
  end

  // Tile wake level
  // It rises in the cycle that leaves idle, two cycles ahead of the first
  // table word here and three ahead of it at the tiles, and falls once the
  // last pass of the job is written, when every tile is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_wake <= 1'b0;
    end else begin
      tile_wake <= (state_next != STATE_IDLE) || (pending_q != 4'd0);
    end
  end

  // Table loads
  // The copy for pass q+1 was last used by pass q-1, so its load waits until
  // that pass is written. Leaving idle always reloads the pass-1 table because
  // a new job may have brought new tables.
  logic       table_clk;
  logic       table_enable;
  logic       load_start;

  assign load_free = !pending_q[load_tag_q + 2'd2];
  assign load_start = load_pending_q && !loading_q && load_free;
  assign table_enable = load_pending_q || tbl_we || (state_q == STATE_IDLE && next_full) || start_pass;

  rgf_clock_gate u_table_gate (
    .clk      (clk),
    .enable   (table_enable),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      load_pending_q <= 1'b0;
      load_tag_q <= 2'd0;
      loading_q <= 1'b0;
      load_word_q <= 4'd0;
      tbl_we <= 1'b0;
    end else begin
      tbl_we <= loading_q;

      if (state_q == STATE_IDLE && next_full) begin
        load_pending_q <= 1'b1;
        load_tag_q <= 2'd0;
      end else if (start_pass) begin
        load_pending_q <= 1'b1;
        load_tag_q <= pass_next + 2'd1;
      end else if (loading_q && load_word_q == 4'd9) begin
        load_pending_q <= 1'b0;
      end

      if (load_start) begin
        loading_q <= 1'b1;
        load_word_q <= 4'd0;
      end else if (loading_q) begin
        loading_q <= (load_word_q != 4'd9);
        load_word_q <= load_word_q + 4'd1;
      end
    end
  end

  always_ff @(posedge table_clk) begin
    tbl_copy <= load_tag_q[0];
    tbl_addr <= load_word_q;
    tbl_data <= tbl_rd_data;
  end

  // A pass starts only with its table loaded, so no load is left waiting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      start_after_load: assert (!(start_pass && load_pending_q));
    end
  end

  assign tbl_rd_pass = load_tag_q;
  assign tbl_rd_word = load_word_q;

  // Row stage
  logic       row_valid_q;
  logic       row_swap_q;
  logic       row_push_q;
  logic [1:0] row_pass_q;
  logic [2:0] row_code_q;
  logic [6:0] row_index_q;
  logic [6:0] row_center_q;
  logic [3:0] row_input_word_q;
  logic [1:0] row_input_offset_q;
  logic [3:0] row_guide_word_q;
  logic [1:0] row_guide_offset_q;
  logic [3:0] row_window_word_q;
  logic       row_odd_q;
  logic       row_last_q;

  logic [6:0] window_row;
  logic [6:1] input_slot;
  logic [6:1] guide_slot;

  always_comb begin
    case (code_q)
      3'd1: window_row = row_q - 7'd2;
      3'd2: window_row = row_q - 7'd1;
      3'd3: window_row = row_q + 7'd1;
      3'd4: window_row = row_q + 7'd2;
      default: window_row = row_q;
    endcase
  end

  assign input_slot = strip_pair(strip_q) + {3'd0, first_pair(pass_q)} + 6'd1;
  assign guide_slot = strip_pair(strip_q) + {5'd0, guide_pair(pass_q)};

  logic row_clk;

  rgf_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (issue),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (row_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q <= 1'b0;
      row_swap_q <= 1'b0;
      row_push_q <= 1'b0;
    end else begin
      row_valid_q <= issue;
      row_swap_q <= swap_now;
      row_push_q <= issue && window_end;
    end
  end

  always_ff @(posedge row_clk) begin
    row_pass_q <= pass_q;
    row_code_q <= code_q;
    row_index_q <= window_row;
    row_center_q <= row_q;
    row_input_word_q <= input_slot[6:3];
    row_input_offset_q <= input_slot[2:1];
    row_guide_word_q <= guide_slot[6:3];
    row_guide_offset_q <= guide_slot[2:1];
    row_window_word_q <= 4'(strip_pair(strip_q) >> 2);
    row_odd_q <= (TILES == 12) && strip_q[0];
    row_last_q <= pass_end;
  end

  // Place stage
  logic       place_valid_q;
  logic       place_swap_q;
  logic       place_push_q;
  logic [1:0] place_pass_q;
  logic [2:0] place_code_q;
  logic [7:0] place_triple_q;
  logic [7:0] place_input_q;
  logic [7:0] place_guide_q;
  logic [1:0] place_input_offset_q;
  logic [1:0] place_guide_offset_q;
  logic [7:0] place_window_triple_q;
  logic [7:0] place_window_q;
  logic       place_odd_q;
  logic       place_single_q;
  logic       place_last_q;
  logic       place_clk;

  rgf_clock_gate u_place_gate (
    .clk      (clk),
    .enable   (row_valid_q),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (place_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid_q <= 1'b0;
      place_swap_q <= 1'b0;
      place_push_q <= 1'b0;
    end else begin
      place_valid_q <= row_valid_q;
      place_swap_q <= row_swap_q;
      place_push_q <= row_push_q;
    end
  end

  always_ff @(posedge place_clk) begin
    place_pass_q <= row_pass_q;
    place_code_q <= row_code_q;
    place_triple_q <= 8'(row_index_q * 2'd3);
    place_input_q <= place(row_index_q + {3'd0, row_input_word_q});
    place_guide_q <= place(row_index_q + {3'd0, row_guide_word_q});
    place_input_offset_q <= row_input_offset_q;
    place_guide_offset_q <= row_guide_offset_q;
    place_window_triple_q <= 8'(row_center_q * 2'd3);
    place_window_q <= place(row_center_q + {3'd0, row_window_word_q});
    place_odd_q <= row_odd_q;
    place_single_q <= (row_window_word_q == 4'd9);
    place_last_q <= row_last_q;
  end

  // Request stage
  logic request_clk;

  rgf_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (place_valid_q),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      swap <= 1'b0;
      window_push <= 1'b0;
    end else begin
      read_valid <= place_valid_q;
      swap <= place_swap_q;
      window_push <= place_push_q;
    end
  end

  always_ff @(posedge request_clk) begin
    read_pass <= place_pass_q;
    read_code <= place_code_q;
    read_input_address <= place_triple_q + {2'd0, place_input_q[7:2]};
    read_input_lane <= place_input_q[1:0];
    read_input_offset <= place_input_offset_q;
    read_guide <= (place_pass_q != 2'd0);
    read_guide_buffer <= (place_pass_q == 2'd2);
    read_guide_address <= place_triple_q + {2'd0, place_guide_q[7:2]};
    read_guide_lane <= place_guide_q[1:0];
    read_guide_offset <= place_guide_offset_q;
    window_pass <= place_pass_q;
    window_address <= place_window_triple_q + {2'd0, place_window_q[7:2]};
    window_lane <= place_window_q[1:0];
    window_odd <= place_odd_q;
    window_single <= place_single_q;
    window_last <= place_last_q;
  end

endmodule
