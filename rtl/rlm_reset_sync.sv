// Reset synchronizer with an early output for the pin flops

module rlm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_early
);

  logic stage1;
  logic stage2;
  logic delayed;

  // The early tap is taken after the second stage, not the first, so that the
  // first stage feeds nothing but the second and the pair stays a clean
  // synchronizer. The third flop delays the domain reset by one cycle.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    delayed <= stage2;
  end

  // Scan bypass
  assign rst_n_early = scan_mode ? rst_n_in : stage2;
  assign rst_n_out = scan_mode ? rst_n_in : delayed;

endmodule
