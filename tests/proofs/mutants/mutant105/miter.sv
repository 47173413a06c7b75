// SINR lane against its mutant, with shared inputs; in_tag is one re_tag_t

module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [191:0] in_h,
  input  logic [255:0] in_w,
  input  logic [13:0]  in_tag
);

  logic        golden_valid;
  logic [19:0] golden_sinr0;
  logic [19:0] golden_sinr1;
  logic [13:0] golden_tag;
  logic        mutant_valid;
  logic [19:0] mutant_sinr0;
  logic [19:0] mutant_sinr1;
  logic [13:0] mutant_tag;

  reset_rule #(.LENGTH(`RESET_LENGTH)) u_reset_rule (
    .clk  (clk),
    .rst_n(rst_n)
  );

  // The dispatcher's rule: an RE at least 12 cycles after the last one since the reset, and
  // none after an edge that sampled the reset, which clears the dispatcher's valid register
  logic [3:0] since_valid = 4'd12;

  always @(posedge clk) begin
    if (!rst_n) begin
      since_valid <= 4'd12;
    end else if (in_valid) begin
      since_valid <= 4'd1;
    end else if (since_valid != 4'd12) begin
      since_valid <= since_valid + 4'd1;
    end
  end

  (* keep *) logic [3:0] low_run;

  always @(*) begin
    if (in_valid) begin
      assume (since_valid == 4'd12 && low_run == 4'd0);
    end
  end

  rlm_sinr_lane u_golden (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_h     (in_h),
    .in_w     (in_w),
    .in_tag   (in_tag),
    .out_valid(golden_valid),
    .out_sinr0(golden_sinr0),
    .out_sinr1(golden_sinr1),
    .out_tag  (golden_tag)
  );

  rlm_sinr_lane_mutant u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_h     (in_h),
    .in_w     (in_w),
    .in_tag   (in_tag),
    .out_valid(mutant_valid),
    .out_sinr0(mutant_sinr0),
    .out_sinr1(mutant_sinr1),
    .out_tag  (mutant_tag)
  );

  // Ports; the dispatcher masks the results with out_valid
  always @(*) begin
    assert (golden_valid == mutant_valid);
    if (golden_valid) begin
      assert (golden_sinr0 == mutant_sinr0);
      assert (golden_sinr1 == mutant_sinr1);
      assert (golden_tag == mutant_tag);
    end
  end

endmodule
