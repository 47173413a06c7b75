// Stand-in for an SINR lane: passes the low bits of its operands through a fixed latency

module datapath_stub_lane
  import rlm_pkg::*;
#(
  parameter int LATENCY = 29
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [191:0] in_h,
  input  logic [255:0] in_w,
  input  re_tag_t      in_tag,
  output logic         out_valid,
  output logic [19:0]  out_sinr0,
  output logic [19:0]  out_sinr1,
  output re_tag_t      out_tag
);

  logic        delay_valid [LATENCY];
  logic [19:0] delay_sinr0 [LATENCY];
  logic [19:0] delay_sinr1 [LATENCY];
  re_tag_t     delay_tag   [LATENCY];
  int          last_accept = -100;
  int          now = 0;

  always_ff @(posedge clk) begin
    now <= now + 1;
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
      last_accept <= -100;
    end else begin
      if (in_valid) begin
        if (now - last_accept < LANE_INTERVAL) begin
          $display("FAIL lane %m took two REs %0d cycles apart", now - last_accept);
        end
        last_accept <= now;
      end
      delay_valid[0] <= in_valid;
      delay_sinr0[0] <= in_h[19:0];
      delay_sinr1[0] <= in_w[19:0];
      delay_tag[0] <= in_tag;
      for (int stage = 1; stage < LATENCY; stage++) begin
        delay_valid[stage] <= delay_valid[stage - 1];
        delay_sinr0[stage] <= delay_sinr0[stage - 1];
        delay_sinr1[stage] <= delay_sinr1[stage - 1];
        delay_tag[stage] <= delay_tag[stage - 1];
      end
    end
  end

  assign out_valid = delay_valid[LATENCY - 1];
  assign out_sinr0 = delay_valid[LATENCY - 1] ? delay_sinr0[LATENCY - 1] : 20'hABCDE;
  assign out_sinr1 = delay_valid[LATENCY - 1] ? delay_sinr1[LATENCY - 1] : 20'h12345;
  assign out_tag = delay_valid[LATENCY - 1] ? delay_tag[LATENCY - 1] : '1;

endmodule
