// Chip-enable count of each SRAM macro in a window of the bench's run, bound into the wrappers

module rlm_enable_count #(
  parameter string MACRO = ""
) (
  input logic clk,
  input logic enable,
  input logic macro_clk
);

  real    from_ns;
  real    to_ns;
  logic   counting = 1'b0;
  longint window_edges = 0;
  longint enabled_edges = 0;
  longint macro_edges = 0;

  initial
    counting = $value$plusargs("count_from_ns=%f", from_ns) && $value$plusargs("count_to_ns=%f", to_ns);

  // The bench prints its marks to 0.1 ns and sets them at a clk edge, so time is compared in
  // tenths of a ns: the edge of the first mark is counted and the edge of the second is not.
  function automatic logic in_window();
    longint now_tenths;
    now_tenths = longint'($realtime * 10.0);
    return now_tenths >= longint'(from_ns * 10.0) && now_tenths < longint'(to_ns * 10.0);
  endfunction

  always @(posedge clk)
    if (counting && in_window()) begin
      window_edges <= window_edges + 1;
      if (enable === 1'b1)
        enabled_edges <= enabled_edges + 1;
    end

  always @(posedge macro_clk)
    if (counting && in_window())
      macro_edges <= macro_edges + 1;

  final
    if (counting)
      $display("ENABLES %m %s %0d %0d %0d", MACRO, enabled_edges, window_edges, macro_edges);

endmodule

bind rlm_sram_256x64 rlm_enable_count #(.MACRO("fakeram_256x64")) u_enable_count (
  .clk      (clk),
  .enable   (u_ram.ce_in),
  .macro_clk(u_ram.clk)
);

bind rlm_sram_256x128 rlm_enable_count #(.MACRO("fakeram_256x128")) u_enable_count (
  .clk      (clk),
  .enable   (u_ram.ce_in),
  .macro_clk(u_ram.clk)
);

bind rlm_sram_256x32 rlm_enable_count #(.MACRO("fakeram7_256x32")) u_enable_count (
  .clk      (clk),
  .enable   (u_ram.ce_in),
  .macro_clk(u_ram.clk)
);
