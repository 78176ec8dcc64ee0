// Reset synchronizer, synchronous on assertion and on release
module rgf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Both edges are taken through two flops, so every flop and handshake
  // output of the domain changes only at its own clock edges.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_in_n;
    sync_q <= meta_q;
  end

  assign rst_out_n = sync_q;

endmodule
