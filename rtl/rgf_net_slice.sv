// Network register of one tile (E3), placed next to the tile's ports.
// The center guidance is taken from the center row (row code 0) and held for
// the rest of the window, so it reaches the tile with every row. The table bus
// is registered here too, so that no sequencer flop drives all sixteen tiles
// across the die in one cycle.
module rgf_net_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        row_valid,
  input  logic        row_guide,
  input  logic [1:0]  row_pass,
  input  logic [2:0]  row_code,
  input  logic [79:0] row_i,
  input  logic [79:0] row_g,

  input  logic        load_we,
  input  logic        load_copy,
  input  logic [3:0]  load_addr,
  input  logic [31:0] load_data,

  output logic        win_valid,
  output logic [1:0]  win_pass,
  output logic [2:0]  win_row,
  output logic [79:0] win_i,
  output logic [79:0] win_g,
  output logic [15:0] center_g,

  output logic        tbl_we,
  output logic        tbl_copy,
  output logic [3:0]  tbl_addr,
  output logic [31:0] tbl_data
);

  logic row_clk;
  logic guide_clk;
  logic center_clk;
  logic table_clk;

  // The row gate stays open one cycle after the last row so that win_valid
  // falls. Each slice then keeps a valid flop of its own next to its tile,
  // which synthesis would otherwise merge into one for all tiles.
  rgf_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (row_valid || win_valid),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (row_clk)
  );

  // Pass 1 reads no guidance, so the guidance half stays closed for it
  rgf_clock_gate u_guide_gate (
    .clk      (clk),
    .enable   (row_valid && row_guide),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (guide_clk)
  );

  rgf_clock_gate u_center_gate (
    .clk      (clk),
    .enable   (row_valid && row_guide && row_code == 3'd0),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (center_clk)
  );

  // As the row gate, the table gate stays open one cycle after the last word
  rgf_clock_gate u_table_gate (
    .clk      (clk),
    .enable   (load_we || tbl_we),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (table_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= row_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    win_pass <= row_pass;
    win_row <= row_code;
    win_i <= row_i;
  end

  always_ff @(posedge guide_clk) begin
    win_g <= row_g;
  end

  always_ff @(posedge center_clk) begin
    center_g <= row_g[47:32];
  end

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      tbl_we <= 1'b0;
    end else begin
      tbl_we <= load_we;
    end
  end

  always_ff @(posedge table_clk) begin
    tbl_copy <= load_copy;
    tbl_addr <= load_addr;
    tbl_data <= load_data;
  end

endmodule
