// Input stream into the next-I buffer.
// Beats are counted per row and per frame tile, and every two beats (the
// first beat of a row with the zero margin) form one 128-bit word of next I.
// A TLAST that comes early drops the partial tile, and a missing TLAST makes
// the packer swallow beats up to the next one, both with a FRAMING strobe.
module rgf_in_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         accept,
  output logic         next_full,
  input  logic         swap,

  output logic         inw_valid,
  output logic [9:0]   inw_word,
  output logic [127:0] inw_data,

  output logic         tile_in,
  output logic         framing
);

  localparam logic [4:0] LAST_BEAT = 5'd18;
  localparam logic [9:0] LAST_WORD = 10'd759;

  logic        ready_q;
  logic        discard_q;
  logic        full_q;
  logic        next_full_q;
  logic        write_q;
  logic        tile_in_q;
  logic        framing_q;
  logic [4:0]  beat_q;
  logic [9:0]  word_q;
  logic        margin_q;
  logic [63:0] upper_q;
  logic [63:0] lower_q;

  // beat classification
  logic handshake;
  logic keep;
  logic even_beat;
  logic tile_end;
  logic early_end;
  logic missing_last;
  logic write_last;

  assign s_axis_tready = ready_q & rst_n;
  assign handshake     = s_axis_tvalid & s_axis_tready;
  assign keep          = handshake & ~discard_q;
  assign even_beat     = ~beat_q[0];
  assign tile_end      = (beat_q == LAST_BEAT) & (word_q == LAST_WORD);
  assign early_end     = keep & s_axis_tlast & ~tile_end;
  assign missing_last  = keep & tile_end & ~s_axis_tlast;
  assign write_last    = write_q & (word_q == LAST_WORD);

  // framing state
  logic discard_next;
  logic full_next;

  assign discard_next = missing_last | (discard_q & ~(handshake & s_axis_tlast));
  assign full_next    = (keep & tile_end) | (full_q & ~swap);

  // The registered accept falls one cycle after tile_in, so TREADY is also
  // held low in the tile_in cycle to avoid taking a beat the job does not want.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      discard_q   <= 1'b0;
      full_q      <= 1'b0;
      next_full_q <= 1'b0;
      write_q     <= 1'b0;
      tile_in_q   <= 1'b0;
      framing_q   <= 1'b0;
    end else begin
      ready_q     <= discard_next | (accept & ~full_next & ~tile_in_q);
      discard_q   <= discard_next;
      full_q      <= full_next;
      next_full_q <= write_last | (next_full_q & ~swap);
      write_q     <= keep & even_beat & ~early_end;
      tile_in_q   <= write_last;
      framing_q   <= early_end | missing_last;
    end
  end

  // position in the tile
  // The word index moves on the cycle after each write, so inw_word always
  // names the word being written.
  logic position_gclk;

  rgf_clock_gate u_position_gate (
    .clk      (clk),
    .enable   (keep | write_q),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (position_gclk)
  );

  always_ff @(posedge position_gclk) begin
    if (!rst_n) begin
      beat_q <= '0;
      word_q <= '0;
    end else begin
      if (keep) begin
        if (early_end | (beat_q == LAST_BEAT)) begin
          beat_q <= '0;
        end else begin
          beat_q <= beat_q + 5'd1;
        end
      end

      if (early_end) begin
        word_q <= '0;
      end else if (write_q) begin
        word_q <= (word_q == LAST_WORD) ? 10'd0 : word_q + 10'd1;
      end
    end
  end

  // word assembly
  logic upper_gclk;
  logic lower_gclk;

  rgf_clock_gate u_upper_gate (
    .clk      (clk),
    .enable   (keep & even_beat),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (upper_gclk)
  );

  always_ff @(posedge upper_gclk) begin
    if (!rst_n) begin
      upper_q  <= '0;
      margin_q <= 1'b0;
    end else begin
      upper_q  <= s_axis_tdata;
      margin_q <= (beat_q == 5'd0);
    end
  end

  rgf_clock_gate u_lower_gate (
    .clk      (clk),
    .enable   (keep & ~even_beat),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (lower_gclk)
  );

  always_ff @(posedge lower_gclk) begin
    if (!rst_n) begin
      lower_q <= '0;
    end else begin
      lower_q <= s_axis_tdata;
    end
  end

  // outputs
  assign inw_valid = write_q;
  assign inw_word  = word_q;
  assign inw_data  = {upper_q, margin_q ? 64'd0 : lower_q};
  assign next_full = next_full_q;
  assign tile_in   = tile_in_q;
  assign framing   = framing_q;

endmodule
