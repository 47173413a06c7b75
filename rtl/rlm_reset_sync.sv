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
  logic bypass_n;

  // The early tap is taken after the second stage, not the first, so that the
  // first stage feeds nothing but the second and the pair stays a clean
  // synchronizer. The third flop delays the domain reset by one cycle.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    delayed <= stage2;
  end

  // Scan bypass
  // The raw reset passes a kept AND with scan mode before the muxes. Synthesis
  // maps a plain mux with a consensus term, through which the raw reset still
  // reaches every flop structurally when case analysis holds scan mode low.
  AND2x2_ASAP7_75t_R u_bypass_gate (
    .A(rst_n_in),
    .B(scan_mode),
    .Y(bypass_n)
  );

  assign rst_n_early = scan_mode ? bypass_n : stage2;
  assign rst_n_out = scan_mode ? bypass_n : delayed;

endmodule
