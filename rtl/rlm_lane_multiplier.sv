// First stage of a two-stage signed multiplier of the SINR lane

module rlm_lane_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 12,
  parameter int LOW_WIDTH = 6
) (
  input  logic                                        clk,
  input  logic signed [A_WIDTH-1:0]                   a,
  input  logic signed [B_WIDTH-1:0]                   b,
  output logic signed [A_WIDTH+LOW_WIDTH:0]           product_low,
  output logic signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] product_high
);

  // The second stage is the user's sum, product = product_high * 2^LOW_WIDTH + product_low,
  // written into the user's accumulation so that both become one carry-save tree.
  always_ff @(posedge clk) begin
    product_low <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    product_high <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

endmodule
