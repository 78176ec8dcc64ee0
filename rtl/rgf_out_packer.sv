// GB into the output stream.
// After out_start the packer reads the 480 words of the base layer from GB
// and sends them as 900 beats, two per word and one for the last word of a
// row. Reads are issued only while the four-word skid buffer has room for
// every word in flight, so any pattern of back-pressure is absorbed.
module rgf_out_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         out_start,
  output logic         orq_valid,
  output logic [9:0]   orq_word,
  input  logic [127:0] orq_data,
  output logic         gb_busy,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         tile_out
);

  localparam int         DEPTH      = 4;
  localparam logic [9:0] FIRST_WORD = 10'd80;
  localparam logic [9:0] FINAL_WORD = 10'd677;
  localparam logic [2:0] ROW_END    = 3'd7;

  // skid buffer state
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] stored_q;
  logic [2:0] outstanding_q;
  logic       half_q;
  logic       load;
  logic       pop;

  logic [9:0] next_word_q;

  // read issue
  // A read holds its buffer credit for six cycles, from the issue decision to
  // the pop of its second beat, so four credits are needed for one beat a cycle.
  logic       active_q;
  logic       orq_valid_q;
  logic [9:0] orq_word_q;
  logic [2:0] column_q;
  logic       issue;
  logic       issue_single;
  logic       issue_final;

  assign issue        = active_q & (outstanding_q < 3'(DEPTH));
  assign issue_single = (column_q == ROW_END);
  assign issue_final  = (next_word_q == FINAL_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q    <= 1'b0;
      orq_valid_q <= 1'b0;
    end else begin
      orq_valid_q <= issue;
      if (out_start) begin
        active_q <= 1'b1;
      end else if (issue & issue_final) begin
        active_q <= 1'b0;
      end
    end
  end

  // The address register holds the next word to read, and its output is the
  // request while orq_valid is high.
  logic address_gclk;

  rgf_clock_gate u_address_gate (
    .clk      (clk),
    .enable   (out_start | issue),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    if (!rst_n) begin
      next_word_q <= FIRST_WORD;
      column_q    <= '0;
      orq_word_q  <= '0;
    end else if (out_start) begin
      next_word_q <= FIRST_WORD;
      column_q    <= '0;
    end else begin
      orq_word_q  <= next_word_q;
      column_q    <= column_q + 3'd1;
      next_word_q <= issue_single ? next_word_q + 10'd3 : next_word_q + 10'd1;
    end
  end

  assign orq_valid = orq_valid_q;
  assign orq_word  = orq_word_q;
  assign gb_busy   = active_q | orq_valid_q;

  // read pipeline flags
  logic [1:0] arrive_q;
  logic [1:0] single_q;
  logic [1:0] final_q;
  logic       issued_single_q;
  logic       issued_final_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_single_q <= 1'b0;
      issued_final_q  <= 1'b0;
      arrive_q        <= '0;
      single_q        <= '0;
      final_q         <= '0;
    end else begin
      issued_single_q <= issue & issue_single;
      issued_final_q  <= issue & issue_final;
      arrive_q        <= {arrive_q[0], orq_valid_q};
      single_q        <= {single_q[0], issued_single_q};
      final_q         <= {final_q[0], issued_final_q};
    end
  end

  // skid buffer entries
  logic [127:0] entry_data   [DEPTH];
  logic         entry_single [DEPTH];
  logic         entry_final  [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_gclk;
    logic         entry_write;
    logic [127:0] data_q;
    logic         single_flag_q;
    logic         final_flag_q;

    assign entry_write = arrive_q[1] & (write_pointer == e);

    rgf_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_write),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .gclk     (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      if (!rst_n) begin
        data_q        <= '0;
        single_flag_q <= 1'b0;
        final_flag_q  <= 1'b0;
      end else begin
        data_q        <= orq_data;
        single_flag_q <= single_q[1];
        final_flag_q  <= final_q[1];
      end
    end

    assign entry_data[e]   = data_q;
    assign entry_single[e] = single_flag_q;
    assign entry_final[e]  = final_flag_q;
  end

  // beat selection
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic        tile_out_q;
  logic        sent;
  logic        head_single;

  assign sent        = m_axis_tvalid & m_axis_tready;
  assign head_single = entry_single[read_pointer];
  assign load        = (stored_q != 3'd0) & (~out_valid_q | m_axis_tready);
  assign pop         = load & (half_q | head_single);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_q      <= '0;
      outstanding_q <= '0;
      half_q        <= 1'b0;
      out_valid_q   <= 1'b0;
      tile_out_q    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(arrive_q[1]);
      read_pointer  <= read_pointer + 2'(pop);
      stored_q      <= stored_q + 3'(arrive_q[1]) - 3'(pop);
      outstanding_q <= outstanding_q + 3'(issue) - 3'(pop);
      if (load) begin
        half_q <= ~pop;
      end
      if (load) begin
        out_valid_q <= 1'b1;
      end else if (sent) begin
        out_valid_q <= 1'b0;
      end
      tile_out_q <= sent & out_last_q;
    end
  end

  logic beat_gclk;

  rgf_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (load),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    if (!rst_n) begin
      out_data_q <= '0;
      out_last_q <= 1'b0;
    end else begin
      out_data_q <= half_q ? entry_data[read_pointer][127:64] : entry_data[read_pointer][63:0];
      out_last_q <= entry_final[read_pointer];
    end
  end

  // stream outputs
  // TVALID is cut by the synchronized reset, so no beat leaves from the edge
  // at which rst_n takes effect.
  assign m_axis_tvalid = out_valid_q & rst_n;
  assign m_axis_tdata  = out_data_q;
  assign m_axis_tlast  = out_last_q;
  assign tile_out      = tile_out_q;

endmodule
