// Reset synchronizer into one clock domain
//
// The reset input is sampled by a two-flop synchronizer, so assertion and
// release both land on an edge of this domain. reset_early is the
// synchronizer output and reset follows one cycle later. Port flops that
// must be low while the logic is in reset clear on reset_early. synced_n is
// the synchronizer's own flop, active low, for carrying this reset into
// another domain's synchronizer flop to flop.
module brp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic synced_n,
  output logic reset_early,
  output logic reset
);

  logic rst_n_sync;
  logic reset_q;

  brp_sync2 #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n_sync;
  end

  assign synced_n = rst_n_sync;
  assign reset_early = ~rst_n_sync;
  assign reset = reset_q;

endmodule
