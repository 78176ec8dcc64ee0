// APB3 slave on pclk that carries each access into the clk domain.
// The pclk side holds the access in its own flops and raises a request, the
// clk side performs it on the register bus and raises an acknowledge with the
// response, and both levels then fall again (four phases). The pclk side
// answers PSLVERR without effect whenever the clk side is in reset or has not
// yet been seen alive since it left reset.
module rgf_apb_bridge (
  input  logic        pclk,
  input  logic        prst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error,
  input  logic        irq_level
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    REQUEST,
    RESPOND
  } apb_state_t;

  apb_state_t  state;
  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic [11:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  logic        ack_sync;
  logic        alive_sync;
  logic        irq_sync;

  logic        setup_seen;
  logic        launch;
  logic        refuse;
  logic        complete;

  logic        request_sync;
  logic        request_seen;
  logic        alive_q;
  logic        ack_q;
  logic        access_start;
  logic        access_valid_q;
  logic [11:2] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [31:0] response_data;
  logic        response_error;

  // pclk side: engine status
  // The acknowledge copy starts at 1 so that after presetn the bridge waits
  // to see the acknowledge low before it raises a new request.
  rgf_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk     (pclk),
    .rst_n   (prst_n),
    .async_in(ack_q),
    .sync_out(ack_sync)
  );

  rgf_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_alive_sync (
    .clk     (pclk),
    .rst_n   (prst_n),
    .async_in(alive_q),
    .sync_out(alive_sync)
  );

  rgf_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk     (pclk),
    .rst_n   (prst_n),
    .async_in(irq_level),
    .sync_out(irq_sync)
  );

  // pclk side: access decisions
  // The request rises one edge after the setup phase at the earliest. A setup
  // phase that begins after presetn falls is then caught by the reset before
  // the request rises, so it can never take effect. An access phase seen
  // without its setup phase started while the pclk side was in reset, and it
  // is refused.
  assign setup_seen = (state == IDLE) & apb_psel & ~apb_penable;

  always_comb begin
    launch   = 1'b0;
    refuse   = 1'b0;
    complete = 1'b0;
    case (state)
      IDLE: begin
        refuse = apb_psel & (apb_penable | ~alive_sync);
      end
      PENDING: begin
        refuse = ~alive_sync;
        launch = alive_sync & ~ack_sync;
      end
      REQUEST: begin
        refuse   = ~alive_sync;
        complete = alive_sync & ack_sync;
      end
      default: begin
      end
    endcase
  end

  // pclk side: state and response
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state     <= IDLE;
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q  <= refuse | complete;
      pslverr_q <= refuse | (complete & response_error);

      if (refuse | complete) begin
        state     <= RESPOND;
        request_q <= 1'b0;
      end else if (launch) begin
        state     <= REQUEST;
        request_q <= 1'b1;
      end else if (setup_seen) begin
        state <= PENDING;
      end else if (state == RESPOND) begin
        state <= IDLE;
      end
    end
  end

  // pclk side: held access
  logic hold_gclk;

  rgf_clock_gate u_hold_gate (
    .clk      (pclk),
    .enable   (setup_seen),
    .rst_n    (prst_n),
    .test_mode(test_mode),
    .gclk     (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    if (!prst_n) begin
      hold_addr  <= '0;
      hold_write <= 1'b0;
      hold_wdata <= '0;
    end else begin
      hold_addr  <= apb_paddr[11:2];
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // pclk side: read data
  logic prdata_gclk;

  rgf_clock_gate u_prdata_gate (
    .clk      (pclk),
    .enable   (refuse | complete),
    .rst_n    (prst_n),
    .test_mode(test_mode),
    .gclk     (prdata_gclk)
  );

  always_ff @(posedge prdata_gclk) begin
    if (!prst_n) begin
      prdata_q <= '0;
    end else if (complete & ~response_error) begin
      prdata_q <= response_data;
    end else begin
      prdata_q <= '0;
    end
  end

  // pclk side: outputs
  // PREADY and irq are cut by the synchronized reset itself, so no access
  // completes and irq is low from the edge at which presetn takes effect.
  assign apb_pready  = pready_q & prst_n;
  assign irq         = irq_sync & prst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // clk side: request edge
  // Both the synchronizer and the previous level reset to 1, so a request
  // that is already high when rst_n releases is never taken as new.
  rgf_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(request_q),
    .sync_out(request_sync)
  );

  assign access_start = request_sync & ~request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen   <= 1'b1;
      alive_q        <= 1'b0;
      access_valid_q <= 1'b0;
      ack_q          <= 1'b0;
    end else begin
      request_seen   <= request_sync;
      alive_q        <= 1'b1;
      access_valid_q <= access_start;
      if (acc_done) begin
        ack_q <= 1'b1;
      end else if (!request_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // clk side: access registers
  logic access_gclk;

  rgf_clock_gate u_access_gate (
    .clk      (clk),
    .enable   (access_start),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    if (!rst_n) begin
      access_addr  <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      access_addr  <= hold_addr;
      access_write <= hold_write;
      access_wdata <= hold_wdata;
    end
  end

  assign acc_valid = access_valid_q;
  assign acc_write = access_write;
  assign acc_addr  = {access_addr, 2'b00};
  assign acc_wdata = access_wdata;

  // clk side: response registers
  // The response words have no reset and their gate stays shut in reset, so
  // they load only with acc_done. The pclk side still sees the acknowledge
  // for two pclk edges after rst_n clears it, and may complete the access
  // with these words then.
  logic response_gclk;

  rgf_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (acc_done),
    .rst_n    (1'b1),
    .test_mode(test_mode),
    .gclk     (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    response_data  <= acc_rdata;
    response_error <= acc_error;
  end

endmodule
