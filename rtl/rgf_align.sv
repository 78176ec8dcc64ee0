// Read alignment next to the macros (E2).
// The read controls follow their request by two cycles to meet the macro data.
// Each row selects its buffer, rotates the three lanes into word order by the
// lane of the group's first word, and drops the pixel offset, keeping TILES+4
// pixels of I and of guidance.
module rgf_align #(
  parameter int TILES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       read_valid,
  input  logic [1:0]                 read_pass,
  input  logic [2:0]                 read_code,
  input  logic                       current_input,
  input  logic [1:0]                 read_input_lane,
  input  logic [1:0]                 read_input_offset,
  input  logic                       read_guide,
  input  logic                       read_guide_buffer,
  input  logic [1:0]                 read_guide_lane,
  input  logic [1:0]                 read_guide_offset,

  input  logic [1535:0]              macro_data,

  output logic                       row_valid,
  output logic                       row_guide,
  output logic [1:0]                 row_pass,
  output logic [2:0]                 row_code,
  output logic [(TILES+4)*16-1:0]    row_i,
  output logic [(TILES+4)*16-1:0]    row_g
);

  localparam int WIDTH = TILES + 4;

  // Offsets that occur, in pixel pairs. At TILES = 16 the I reads start at
  // pixel 0, 2 or 4 and the guidance reads at 0 or 2, so the other inputs of
  // the offset select are left out.
  localparam logic [3:0] INPUT_OFFSETS = (TILES == 16) ? 4'b0111 : 4'b1111;
  localparam logic [3:0] GUIDE_OFFSETS = (TILES == 16) ? 4'b0011 : 4'b1111;

  // Control delay to the data cycle
  // The selects are decoded to one-hot on the way, so the data path below is
  // plain AND-OR behind the macro outputs.
  typedef struct packed {
    logic       guide;
    logic [1:0] pass;
    logic [2:0] code;
    logic       input_buffer;
    logic [1:0] input_lane;
    logic [1:0] input_offset;
    logic       guide_buffer;
    logic [1:0] guide_lane;
    logic [1:0] guide_offset;
  } control_t;

  typedef struct packed {
    logic       guide;
    logic [1:0] pass;
    logic [2:0] code;
    logic [1:0] input_buffer;
    logic [2:0] input_lane;
    logic [3:0] input_offset;
    logic [1:0] guide_buffer;
    logic [2:0] guide_lane;
    logic [3:0] guide_offset;
  } select_t;

  function automatic logic [2:0] lane_select(input logic [1:0] lane);
    lane_select = 3'b001 << lane;
  endfunction

  function automatic logic [3:0] offset_select(input logic [1:0] offset, input logic [3:0] offsets);
    offset_select = (4'b0001 << offset) & offsets;
  endfunction

  control_t   request;
  control_t   access_q;
  select_t    select;
  select_t    data_q;
  logic       access_valid_q;
  logic       data_valid_q;
  logic       control_clk;

  assign request.guide = read_guide;
  assign request.pass = read_pass;
  assign request.code = read_code;
  assign request.input_buffer = current_input;
  assign request.input_lane = read_input_lane;
  assign request.input_offset = read_input_offset;
  assign request.guide_buffer = read_guide_buffer;
  assign request.guide_lane = read_guide_lane;
  assign request.guide_offset = read_guide_offset;

  assign select.guide = access_q.guide;
  assign select.pass = access_q.pass;
  assign select.code = access_q.code;
  assign select.input_buffer = {access_q.input_buffer, !access_q.input_buffer};
  assign select.input_lane = lane_select(access_q.input_lane);
  assign select.input_offset = offset_select(access_q.input_offset, INPUT_OFFSETS);
  assign select.guide_buffer = {access_q.guide_buffer, !access_q.guide_buffer};
  assign select.guide_lane = lane_select(access_q.guide_lane);
  assign select.guide_offset = offset_select(access_q.guide_offset, GUIDE_OFFSETS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      access_valid_q <= read_valid;
      data_valid_q <= access_valid_q;
    end
  end

  rgf_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (read_valid || access_valid_q),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (read_valid) begin
      access_q <= request;
    end
    if (access_valid_q) begin
      data_q <= select;
    end
  end

  // Buffer, word order and pixel offset
  function automatic logic [WIDTH*16-1:0] align(
    input logic [767:0] buffers,
    input logic [1:0]   buffer,
    input logic [2:0]   lane,
    input logic [3:0]   offset,
    input logic [3:0]   offsets
  );
    logic [127:0] lanes [3];
    logic [127:0] word [3];
    logic [383:0] group;
    logic [15:0]  pixel;
    for (int l = 0; l < 3; l++) begin
      lanes[l] = ({128{buffer[0]}} & buffers[l*128 +: 128]) | ({128{buffer[1]}} & buffers[384 + l*128 +: 128]);
    end
    for (int k = 0; k < 3; k++) begin
      word[k] = '0;
      for (int m = 0; m < 3; m++) begin
        word[k] = word[k] | ({128{lane[m]}} & lanes[(m + k) % 3]);
      end
    end
    group = {word[2], word[1], word[0]};
    for (int j = 0; j < WIDTH; j++) begin
      pixel = '0;
      for (int o = 0; o < 4; o++) begin
        if (offsets[o] && j + 2 * o < 24) begin
          pixel = pixel | ({16{offset[o]}} & group[(j + 2 * o)*16 +: 16]);
        end
      end
      align[j*16 +: 16] = pixel;
    end
  endfunction

  logic [WIDTH*16-1:0] aligned_i;
  logic [WIDTH*16-1:0] aligned_g;

  assign aligned_i = align(macro_data[767:0], data_q.input_buffer, data_q.input_lane, data_q.input_offset, INPUT_OFFSETS);
  assign aligned_g = align(macro_data[1535:768], data_q.guide_buffer, data_q.guide_lane, data_q.guide_offset, GUIDE_OFFSETS);

  // E2 registers
  logic input_clk;
  logic guide_clk;
  logic guide_load;

  assign guide_load = data_valid_q && data_q.guide;

  rgf_clock_gate u_input_gate (
    .clk      (clk),
    .enable   (data_valid_q),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (input_clk)
  );

  rgf_clock_gate u_guide_gate (
    .clk      (clk),
    .enable   (guide_load),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (guide_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= data_valid_q;
    end
  end

  always_ff @(posedge input_clk) begin
    row_guide <= data_q.guide;
    row_pass <= data_q.pass;
    row_code <= data_q.code;
    row_i <= aligned_i;
  end

  always_ff @(posedge guide_clk) begin
    row_g <= aligned_g;
  end

endmodule
