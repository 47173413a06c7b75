// Two-flop synchronizer. A bit that USED leaves out has no flops and reads 0, so a vector keeps the
// index of every bit that it carries when one of them is dropped.

module rlm_sync #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] USED = '1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    if (USED[index]) begin : g_used
      always_ff @(posedge clk) begin
        stage1[index] <= d[index];
        stage2[index] <= stage1[index];
      end
    end else begin : g_unused
      assign stage1[index] = 1'b0;
      assign stage2[index] = 1'b0;
    end
  end

  assign q = stage2;

endmodule
