// Evaluation filter against its mutant, with shared inputs; cfg is three carrier_cfg_t words

module miter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_early,
  input  logic               sym_valid,
  input  logic [1:0]         sym_carrier,
  input  logic [15:0]        sym_bler,
  input  logic [227:0]       cfg,
  input  logic               tables_blocked,
  input  logic               ind_ready
);

  logic [31:0] golden_data;
  logic        golden_valid;
  logic [2:0]  golden_overflow;
  logic [31:0] mutant_data;
  logic        mutant_valid;
  logic [2:0]  mutant_overflow;

  reset_rule #(.LENGTH(`RESET_LENGTH)) u_reset_rule (
    .clk  (clk),
    .rst_n(rst_n)
  );

  rlm_eval_filter u_golden (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_n_early        (rst_n_early),
    .sym_valid          (sym_valid),
    .sym_carrier        (sym_carrier),
    .sym_bler           (sym_bler),
    .cfg                (cfg),
    .tables_blocked     (tables_blocked),
    .ind_data           (golden_data),
    .ind_valid          (golden_valid),
    .ind_ready          (ind_ready),
    .ev_overflow_carrier(golden_overflow)
  );

  rlm_eval_filter_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_n_early        (rst_n_early),
    .sym_valid          (sym_valid),
    .sym_carrier        (sym_carrier),
    .sym_bler           (sym_bler),
    .cfg                (cfg),
    .tables_blocked     (tables_blocked),
    .ind_data           (mutant_data),
    .ind_valid          (mutant_valid),
    .ind_ready          (ind_ready),
    .ev_overflow_carrier(mutant_overflow)
  );

  // Ports
  always @(*) begin
    assert (golden_data == mutant_data);
    assert (golden_valid == mutant_valid);
    assert (golden_overflow == mutant_overflow);
  end

  // Probes joined to registers by the model
  (* keep *) logic [3:0] low_run;
  (* keep *) logic       golden_decide_valid;
  (* keep *) logic       count_checked;

  // The counts may differ only just after the first edge of a reset pulse, which has cleared
  // decide_valid, so the next edge clears both counts.
  assign count_checked = low_run != 4'd1;

  always @(*) begin
    if (low_run == 4'd1) begin
      assert (!golden_decide_valid);
    end
  end

endmodule
