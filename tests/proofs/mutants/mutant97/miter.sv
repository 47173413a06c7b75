// Covariance unit against its mutant, with shared inputs

module miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] in_entry,
  input  logic [7:0]   in_index
);

  logic         golden_ready;
  logic         golden_valid;
  logic [255:0] golden_w;
  logic [7:0]   golden_index;
  logic         mutant_ready;
  logic         mutant_valid;
  logic [255:0] mutant_w;
  logic [7:0]   mutant_index;

  reset_rule #(.LENGTH(`RESET_LENGTH)) u_reset_rule (
    .clk  (clk),
    .rst_n(rst_n)
  );

  rlm_cov_unit u_golden (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_ready (golden_ready),
    .in_entry (in_entry),
    .in_index (in_index),
    .out_valid(golden_valid),
    .out_w    (golden_w),
    .out_index(golden_index)
  );

  rlm_cov_unit_mutant u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_ready (mutant_ready),
    .in_entry (in_entry),
    .in_index (in_index),
    .out_valid(mutant_valid),
    .out_w    (mutant_w),
    .out_index(mutant_index)
  );

  // Ports; the covariance buffer reads out_w and out_index only with out_valid
  always @(*) begin
    assert (golden_ready == mutant_ready);
    assert (golden_valid == mutant_valid);
    if (golden_valid) begin
      assert (golden_w == mutant_w);
      assert (golden_index == mutant_index);
    end
  end

  // Probes joined to the golden copy's registers by the model
  (* keep *) logic [3:0] started;
  (* keep *) logic       busy;
  (* keep *) logic [5:0] step;
  (* keep *) logic [3:0] operation;
  (* keep *) logic [2:0] dest_s1;
  (* keep *) logic [2:0] dest_s2;
  (* keep *) logic [2:0] dest_s3;
  (* keep *) logic       first_s1;
  (* keep *) logic       first_s2;

  // While idle the mutant reloads the entry register and runs the pipeline on the idle slot.
  // Each flag says that a group of registers holds the RTL's value: it is set where the RTL's
  // clock runs as well and the group's inputs held it, and cleared where only the mutant's runs.
  // The accumulator holds it again from the first product of a group on.
  (* keep *) logic golden_tick;
  (* keep *) logic entry_checked = 1'b1;
  (* keep *) logic stage1_checked = 1'b1;
  (* keep *) logic stage2_checked = 1'b1;
  (* keep *) logic stage3_checked = 1'b1;

  assign golden_tick = busy || in_valid || !rst_n;

  always @(posedge clk) begin
    entry_checked <= golden_tick && (!busy || entry_checked);
    stage1_checked <= golden_tick && entry_checked;
    stage2_checked <= golden_tick && stage1_checked;
    stage3_checked <= golden_tick && stage2_checked && (first_s2 || stage3_checked);
  end

  // From the first reset edge on, an idle sequencer holds the idle slot, and a stage that will
  // store or start a group holds the RTL's values
  always @(*) begin
    if (started != 4'd0) begin
      if (!busy) begin
        assert (operation == 4'd0);
      end else begin
        assert (step <= 6'd57);
      end
      if (busy && step >= 6'd1 || dest_s1 != 3'd0 || first_s1) begin
        assert (stage1_checked);
      end
      if (busy && step >= 6'd2 || dest_s2 != 3'd0 || first_s2) begin
        assert (stage2_checked);
      end
      if (busy && step >= 6'd3 || dest_s3 != 3'd0) begin
        assert (stage3_checked);
      end
    end
  end

endmodule
