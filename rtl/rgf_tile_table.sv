// Two copies of the pass table, loaded one word at a time
module rgf_tile_table (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  write,
  input  logic                  copy,
  input  logic [3:0]            address,
  input  logic [31:0]           data,
  output logic [1:0][3:0]       shift,
  output logic [1:0][5:0][7:0]  spatial,
  output logic [1:0][15:0][7:0] base,
  output logic [1:0][15:0][7:0] slope
);

  logic [1:0][9:0][31:0] words;

  // One gate per word, so a write clocks only the 32 flops it changes
  for (genvar c = 0; c < 2; c++) begin : g_copy
    for (genvar k = 0; k < 10; k++) begin : g_word
      logic        word_clock;
      logic        word_enable;
      logic [31:0] word_q;

      assign word_enable = write && copy == c[0] && address == k[3:0];

      rgf_clock_gate u_gate (
        .clk      (clk),
        .enable   (word_enable),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .gclk     (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_q <= data;
      end

      assign words[c][k] = word_q;
    end

    // Field layout
    assign shift[c] = words[c][1][19:16];
    assign spatial[c][3:0] = words[c][0];
    assign spatial[c][5:4] = words[c][1][15:0];
    assign base[c] = {words[c][5], words[c][4], words[c][3], words[c][2]};
    assign slope[c] = {words[c][9], words[c][8], words[c][7], words[c][6]};
  end

endmodule
