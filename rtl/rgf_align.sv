// Read alignment next to the macros (E2).
// The read controls follow their request by two cycles to meet the macro data.
// Each row selects its buffer, rotates the three lanes into word order by the
// lane of the group's first word, and drops the pixel offset, keeping TILES+4
// pixels of I and of guidance. The center row's guidance is held for the window.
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
  output logic [(TILES+4)*16-1:0]    row_g,
  output logic [TILES*16-1:0]        row_center
);

  localparam int WIDTH = TILES + 4;

  // Control delay to the data cycle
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

  control_t   request;
  control_t   access_q;
  control_t   data_q;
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
      data_q <= access_q;
    end
  end

  // Word order and pixel offset
  function automatic logic [WIDTH*16-1:0] align(
    input logic [383:0] lanes,
    input logic [1:0]   lane,
    input logic [1:0]   offset
  );
    logic [383:0] group;
    logic [127:0] word [3];
    for (int k = 0; k < 3; k++) begin
      case ((3'(lane) + 3'(k)) % 3'd3)
        3'd0: word[k] = lanes[127:0];
        3'd1: word[k] = lanes[255:128];
        default: word[k] = lanes[383:256];
      endcase
    end
    group = {word[2], word[1], word[0]};
    align = '0;
    for (int j = 0; j < WIDTH; j++) begin
      for (int o = 0; o < 4; o++) begin
        if (j + 2 * o < 24 && offset == 2'(o)) begin
          align[j*16 +: 16] = group[(j + 2 * o)*16 +: 16];
        end
      end
    end
  endfunction

  logic [383:0]        input_lanes;
  logic [383:0]        guide_lanes;
  logic [WIDTH*16-1:0] aligned_i;
  logic [WIDTH*16-1:0] aligned_g;

  assign input_lanes = data_q.input_buffer ? macro_data[767:384] : macro_data[383:0];
  assign guide_lanes = data_q.guide_buffer ? macro_data[1535:1152] : macro_data[1151:768];
  assign aligned_i = align(input_lanes, data_q.input_lane, data_q.input_offset);
  assign aligned_g = align(guide_lanes, data_q.guide_lane, data_q.guide_offset);

  // E2 registers
  logic input_clk;
  logic guide_clk;
  logic center_clk;
  logic guide_load;
  logic center_load;

  assign guide_load = data_valid_q && data_q.guide;
  assign center_load = guide_load && (data_q.code == 3'd0);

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

  rgf_clock_gate u_center_gate (
    .clk      (clk),
    .enable   (center_load),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (center_clk)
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

  always_ff @(posedge center_clk) begin
    row_center <= aligned_g[2*16 +: TILES*16];
  end

endmodule
