// Twelve macros in four buffers, their request routing and address registers.
// Word n of a buffer lives in lane n mod 3 at address n div 3, so a group of
// three words starting at lane k takes address a in lanes k..2 and a+1 below k.
// Every request is routed to its lane in the request cycle and registered at
// the macro (E0), so each requester reaches the array at the second edge and
// sees its read data in the cycle after that.
module rgf_buffers (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          swap,
  output logic          current_input,

  input  logic          read_valid,
  input  logic [7:0]    read_input_address,
  input  logic [1:0]    read_input_lane,
  input  logic          read_guide,
  input  logic          read_guide_buffer,
  input  logic [7:0]    read_guide_address,
  input  logic [1:0]    read_guide_lane,

  input  logic          store_valid,
  input  logic          store_write,
  input  logic          store_buffer,
  input  logic [7:0]    store_address,
  input  logic [1:0]    store_lane,
  input  logic [127:0]  store_data,
  output logic [63:0]   merge_data,

  input  logic          inw_valid,
  input  logic [9:0]    inw_word,
  input  logic [127:0]  inw_data,

  input  logic          orq_valid,
  input  logic [9:0]    orq_word,
  output logic [127:0]  orq_data,

  output logic [1535:0] macro_data
);

  // Word index to address and lane by long division in base 4, one digit a
  // step, which is much shallower than a divider or a multiply by 683. The
  // top digit leaves no quotient because words stay below 768.
  function automatic logic [9:0] word_place(input logic [9:0] word);
    logic [1:0] remainder;
    logic [3:0] partial;
    logic [7:0] quotient;
    remainder = 2'(word[9:8] % 2'd3);
    quotient = '0;
    for (int i = 3; i >= 0; i--) begin
      partial = {remainder, word[2*i +: 2]};
      quotient[2*i +: 2] = 2'(partial / 4'd3);
      remainder = 2'(partial % 4'd3);
    end
    word_place = {quotient, remainder};
  endfunction

  // Role pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_input <= 1'b0;
    end else if (swap) begin
      current_input <= !current_input;
    end
  end

  // Packer word positions
  logic [7:0] inw_address;
  logic [1:0] inw_lane;
  logic [7:0] orq_address;
  logic [1:0] orq_lane;

  assign {inw_address, inw_lane} = word_place(inw_word);
  assign {orq_address, orq_lane} = word_place(orq_word);

  // Input write data
  logic         inw_clk;
  logic [127:0] inw_data_q;

  rgf_clock_gate u_inw_gate (
    .clk      (clk),
    .enable   (inw_valid),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (inw_clk)
  );

  always_ff @(posedge inw_clk) begin
    inw_data_q <= inw_data;
  end

  // Read return selects
  logic       orq_valid_q;
  logic [1:0] orq_lane_q;
  logic [1:0] orq_lane_qq;
  logic       merge_valid;
  logic       merge_valid_q;
  logic       merge_buffer_q;
  logic [1:0] merge_lane_q;
  logic       merge_buffer_qq;
  logic [1:0] merge_lane_qq;

  assign merge_valid = store_valid && !store_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orq_valid_q <= 1'b0;
      merge_valid_q <= 1'b0;
    end else begin
      orq_valid_q <= orq_valid;
      merge_valid_q <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (orq_valid) begin
      orq_lane_q <= orq_lane;
    end
    if (orq_valid_q) begin
      orq_lane_qq <= orq_lane_q;
    end
    if (merge_valid) begin
      merge_buffer_q <= store_buffer;
      merge_lane_q <= store_lane;
    end
    if (merge_valid_q) begin
      merge_buffer_qq <= merge_buffer_q;
      merge_lane_qq <= merge_lane_q;
    end
  end

  logic [127:0] lane_data [4][3];
  logic [127:0] merge_word [3];

  always_comb begin
    orq_data = lane_data[3][0];
    if (orq_lane_qq == 2'd1) begin
      orq_data = lane_data[3][1];
    end else if (orq_lane_qq == 2'd2) begin
      orq_data = lane_data[3][2];
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      merge_word[l] = merge_buffer_qq ? lane_data[3][l] : lane_data[2][l];
    end
    merge_data = merge_word[0][63:0];
    if (merge_lane_qq == 2'd1) begin
      merge_data = merge_word[1][63:0];
    end else if (merge_lane_qq == 2'd2) begin
      merge_data = merge_word[2][63:0];
    end
  end

  // Macros
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    localparam logic SIDE = 1'(b % 2);

    logic [2:0] access;
    logic [2:0] active;
    logic       buffer_clk;
    logic       address_clk;

    for (genvar l = 0; l < 3; l++) begin : g_lane
      localparam logic [1:0] LANE = 2'(l);

      logic [2:0]   request;
      logic         write;
      logic [7:0]   address;
      logic [127:0] wdata;

      logic         enable_q;
      logic         write_q;
      logic [7:0]   address_q;

      if (b < 2) begin : g_input
        assign request[0] = read_valid && (current_input == SIDE);
        assign request[1] = inw_valid && (current_input != SIDE) && (inw_lane == LANE);
        assign request[2] = 1'b0;
        assign write = request[1];
        assign address = request[1] ? inw_address
                                    : read_input_address + {7'd0, (LANE < read_input_lane)};
        assign wdata = inw_data_q;
      end else begin : g_guide
        assign request[0] = read_valid && read_guide && (read_guide_buffer == SIDE);
        assign request[1] = store_valid && (store_buffer == SIDE) && (store_lane == LANE);
        assign request[2] = (b == 3) && orq_valid && (orq_lane == LANE);
        assign write = request[1] && store_write;
        assign address = request[0] ? read_guide_address + {7'd0, (LANE < read_guide_lane)}
                       : request[1] ? store_address
                       : orq_address;
        assign wdata = store_data;
      end

      assign access[l] = |request;
      assign active[l] = enable_q;

      // One access per macro and cycle
      always_ff @(posedge clk) begin
        if (rst_n) begin
          single_access: assert ((request & (request - 1'b1)) == '0);
        end
      end

      // E0 registers
      always_ff @(posedge address_clk) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
        end else begin
          enable_q <= access[l];
        end
      end

      always_ff @(posedge address_clk) begin
        write_q <= write;
        address_q <= address;
      end

      rgf_sram u_sram (
        .clk   (buffer_clk),
        .enable(enable_q),
        .write (write_q),
        .addr  (address_q),
        .wdata (wdata),
        .rdata (lane_data[b][l])
      );

      assign macro_data[(3*b+l)*128 +: 128] = lane_data[b][l];
    end

    rgf_clock_gate u_address_gate (
      .clk      (clk),
      .enable   ((|access) || (|active)),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .gclk     (address_clk)
    );

    rgf_clock_gate u_gate (
      .clk      (clk),
      .enable   (|active),
      .rst_n    (rst_n),
      .test_mode(test_mode),
      .gclk     (buffer_clk)
    );
  end

endmodule
