// Reset rule of every clk unit: low for the first 8 edges, and every later pulse 8 edges or more

module reset_rule #(
  parameter int LENGTH = 8
) (
  input logic clk,
  input logic rst_n
);

  // Edges since the start and the length of the present low run, both saturating
  logic [3:0] started = 4'd0;
  logic [3:0] low_run = 4'd0;

  always @(posedge clk) begin
    if (started != 4'(LENGTH)) begin
      started <= started + 4'd1;
    end
    if (rst_n) begin
      low_run <= 4'd0;
    end else if (low_run != 4'(LENGTH)) begin
      low_run <= low_run + 4'd1;
    end
  end

  always @(*) begin
    if (started != 4'(LENGTH)) begin
      assume (!rst_n);
    end
    if (low_run != 4'd0 && low_run != 4'(LENGTH)) begin
      assume (!rst_n);
    end
    assert (started <= 4'(LENGTH));
    assert (low_run <= 4'(LENGTH));
  end

endmodule
