// The BIST controller's rules that the collar proof assumes, asserted on rlm_mbist with every
// input free

module controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_req,
  input  logic [17:0] collar_done,
  input  logic [17:0] collar_fail,
  input  logic        cfg_apply
);

  logic        start_ack;
  logic        bist_active;
  logic        bist_starting;
  logic        bist_start;
  logic        status_done;
  logic        status_pass;
  logic [17:0] status_fail_map;
  logic [4:0]  status_first_fail;
  logic        tables_blocked;

  reset_rule #(.LENGTH(8)) u_reset_rule (
    .clk  (clk),
    .rst_n(rst_n)
  );

  rlm_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_req        (start_req),
    .start_ack        (start_ack),
    .bist_active      (bist_active),
    .bist_starting    (bist_starting),
    .bist_start       (bist_start),
    .collar_done      (collar_done),
    .collar_fail      (collar_fail),
    .status_done      (status_done),
    .status_pass      (status_pass),
    .status_fail_map  (status_fail_map),
    .status_first_fail(status_first_fail),
    .cfg_apply        (cfg_apply),
    .tables_blocked   (tables_blocked)
  );

  logic previous_active = 1'b0;
  logic previous_all_done = 1'b0;
  logic previous_start = 1'b0;
  logic previous_rst_n = 1'b0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    previous_active <= bist_active;
    previous_all_done <= &collar_done;
    previous_start <= bist_start;
    previous_rst_n <= rst_n;
    checking <= 1'b1;
  end

  // bist_start pulses only with bist_active, bist_active is low after an edge that samples rst_n low,
  // and it falls only after an edge at which every collar was done and no start pulsed, or that
  // sampled rst_n low
  always @(*) begin
    if (checking) begin
      assert (!bist_start || bist_active);
      assert (previous_rst_n || !bist_active);
      assert (!(previous_active && !bist_active) || !previous_rst_n || (previous_all_done && !previous_start));
    end
  end

endmodule
