// Twelve macros in four buffers, their request routing and address registers.
// Word n of a buffer lives in lane n mod 3 at address n div 3. Every request
// is routed to its lane in the request cycle and registered at the macro (E0),
// so each requester reaches the array at the second edge and sees its read
// data in the cycle after that. The input buffers swap roles by a pointer.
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

  input  logic          write_valid,
  input  logic          write_buffer,
  input  logic [7:0]    write_address,
  input  logic [1:0]    write_lane,
  input  logic [1:0]    write_mask,
  input  logic [255:0]  write_data,

  input  logic          merge_valid,
  input  logic          merge_buffer,
  input  logic [7:0]    merge_address,
  input  logic [1:0]    merge_lane,
  output logic [63:0]   merge_data,

  input  logic          inw_valid,
  input  logic [9:0]    inw_word,
  input  logic [127:0]  inw_data,

  input  logic          orq_valid,
  input  logic [9:0]    orq_word,
  output logic [127:0]  orq_data,

  output logic [1535:0] macro_data
);

  localparam int REQUESTERS = 6;

  function automatic logic [7:0] word_address(input logic [9:0] word);
    word_address = 8'((word * 20'd683) >> 11);
  endfunction

  function automatic logic [1:0] word_lane(input logic [9:0] word);
    logic [9:0] base;
    base = 10'(word_address(word) * 10'd3);
    word_lane = 2'(word - base);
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
  logic [1:0] write_next_lane;

  assign inw_address = word_address(inw_word);
  assign inw_lane = word_lane(inw_word);
  assign orq_address = word_address(orq_word);
  assign orq_lane = word_lane(orq_word);
  assign write_next_lane = (write_lane == 2'd2) ? 2'd0 : write_lane + 2'd1;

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
  logic       merge_valid_q;
  logic       merge_buffer_q;
  logic [1:0] merge_lane_q;
  logic       merge_buffer_qq;
  logic [1:0] merge_lane_qq;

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
      merge_buffer_q <= merge_buffer;
      merge_lane_q <= merge_lane;
    end
    if (merge_valid_q) begin
      merge_buffer_qq <= merge_buffer_q;
      merge_lane_qq <= merge_lane_q;
    end
  end

  logic [127:0] lane_data [4][3];

  always_comb begin
    orq_data = lane_data[3][0];
    if (orq_lane_qq == 2'd1) begin
      orq_data = lane_data[3][1];
    end else if (orq_lane_qq == 2'd2) begin
      orq_data = lane_data[3][2];
    end
  end

  always_comb begin
    merge_data = lane_data[{1'b1, merge_buffer_qq}][0][63:0];
    if (merge_lane_qq == 2'd1) begin
      merge_data = lane_data[{1'b1, merge_buffer_qq}][1][63:0];
    end else if (merge_lane_qq == 2'd2) begin
      merge_data = lane_data[{1'b1, merge_buffer_qq}][2][63:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic [2:0] access;
    logic [2:0] active;
    logic       buffer_clk;
    logic       address_clk;

    for (genvar l = 0; l < 3; l++) begin : g_lane
      logic [REQUESTERS-1:0] request;
      logic                  write;
      logic [7:0]            address;

      logic                  enable_q;
      logic                  write_q;
      logic [7:0]            address_q;
      logic [127:0]          wdata;

      localparam logic       SIDE = 1'(b % 2);
      localparam logic [1:0] LANE = 2'(l);

      // Requests for this macro
      if (b < 2) begin : g_input
        assign request[0] = read_valid && (current_input == SIDE);
        assign request[1] = inw_valid && (current_input != SIDE) && (inw_lane == LANE);
        assign request[5:2] = '0;
        assign write = request[1];
        assign address = request[1] ? inw_address
                                    : read_input_address + {7'd0, (LANE < read_input_lane)};
        assign wdata = inw_data_q;
      end else begin : g_guide
        assign request[0] = read_valid && read_guide && (read_guide_buffer == SIDE);
        assign request[1] = write_valid && (write_buffer == SIDE) && write_mask[0] && (write_lane == LANE);
        assign request[2] = write_valid && (write_buffer == SIDE) && write_mask[1] && (write_next_lane == LANE);
        assign request[3] = merge_valid && (merge_buffer == SIDE) && (merge_lane == LANE);
        assign request[4] = (b == 3) && orq_valid && (orq_lane == LANE);
        assign request[5] = 1'b0;
        logic select_high;

        assign write = request[1] || request[2];
        assign select_high = request[2];
        always_comb begin
          if (request[0]) begin
            address = read_guide_address + {7'd0, (LANE < read_guide_lane)};
          end else if (request[1]) begin
            address = write_address;
          end else if (request[2]) begin
            address = write_address + {7'd0, (LANE < write_lane)};
          end else if (request[3]) begin
            address = merge_address;
          end else begin
            address = orq_address;
          end
        end

        logic select_high_q;

        always_ff @(posedge address_clk) begin
          if (access[l]) begin
            select_high_q <= select_high;
          end
        end

        assign wdata = select_high_q ? write_data[255:128] : write_data[127:0];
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
        if (access[l]) begin
          write_q <= write;
          address_q <= address;
        end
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
