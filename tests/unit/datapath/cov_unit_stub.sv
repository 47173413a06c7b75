// Stand-in for the covariance unit: returns each entry unchanged after a fixed latency

module rlm_cov_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_entry,
  input  logic [7:0]   in_index,
  output logic         out_valid,
  output logic [255:0] out_w,
  output logic [7:0]   out_index
);

  int latency = 56;
  int remaining;
  logic busy;

  initial begin
    void'($value$plusargs("cov_latency=%d", latency));
  end

  assign in_ready = ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
      remaining <= 0;
    end else begin
      out_valid <= 1'b0;
      if (in_valid && !busy) begin
        busy <= 1'b1;
        remaining <= latency;
        out_w <= in_entry;
        out_index <= in_index;
      end else if (busy) begin
        remaining <= remaining - 1;
        if (remaining == 1) begin
          busy <= 1'b0;
          out_valid <= 1'b1;
        end
      end
    end
  end

endmodule
