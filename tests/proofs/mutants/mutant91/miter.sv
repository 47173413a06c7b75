// Mapping unit against its mutant, with shared inputs; in_tag is one re_tag_t

module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        collar_rst_n,
  input  logic        in_valid,
  input  logic [19:0] in_sinr0,
  input  logic [19:0] in_sinr1,
  input  logic [13:0] in_tag,
  input  logic        tbl_start,
  input  logic        tbl_write,
  input  logic        tbl_select,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  input  logic        bist_active,
  input  logic        bist_start
);

  logic        golden_sym_valid;
  logic [1:0]  golden_sym_carrier;
  logic [15:0] golden_sym_bler;
  logic        golden_tbl_done;
  logic [31:0] golden_tbl_rdata;
  logic [1:0]  golden_bist_done;
  logic [1:0]  golden_bist_fail;
  logic        mutant_sym_valid;
  logic [1:0]  mutant_sym_carrier;
  logic [15:0] mutant_sym_bler;
  logic        mutant_tbl_done;
  logic [31:0] mutant_tbl_rdata;
  logic [1:0]  mutant_bist_done;
  logic [1:0]  mutant_bist_fail;

  reset_rule #(.LENGTH(`RESET_LENGTH)) u_reset_rule (
    .clk  (clk),
    .rst_n(rst_n)
  );

  rlm_mapping u_golden (
    .clk         (clk),
    .rst_n       (rst_n),
    .collar_rst_n(collar_rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_sinr0    (in_sinr0),
    .in_sinr1    (in_sinr1),
    .in_tag      (in_tag),
    .sym_valid   (golden_sym_valid),
    .sym_carrier (golden_sym_carrier),
    .sym_bler    (golden_sym_bler),
    .tbl_start   (tbl_start),
    .tbl_write   (tbl_write),
    .tbl_select  (tbl_select),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (golden_tbl_done),
    .tbl_rdata   (golden_tbl_rdata),
    .bist_active (bist_active),
    .bist_start  (bist_start),
    .bist_done   (golden_bist_done),
    .bist_fail   (golden_bist_fail)
  );

  rlm_mapping_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .collar_rst_n(collar_rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_sinr0    (in_sinr0),
    .in_sinr1    (in_sinr1),
    .in_tag      (in_tag),
    .sym_valid   (mutant_sym_valid),
    .sym_carrier (mutant_sym_carrier),
    .sym_bler    (mutant_sym_bler),
    .tbl_start   (tbl_start),
    .tbl_write   (tbl_write),
    .tbl_select  (tbl_select),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (mutant_tbl_done),
    .tbl_rdata   (mutant_tbl_rdata),
    .bist_active (bist_active),
    .bist_start  (bist_start),
    .bist_done   (mutant_bist_done),
    .bist_fail   (mutant_bist_fail)
  );

  // Ports
  always @(*) begin
    assert (golden_sym_valid == mutant_sym_valid);
    assert (golden_sym_carrier == mutant_sym_carrier);
    assert (golden_sym_bler == mutant_sym_bler);
    assert (golden_tbl_done == mutant_tbl_done);
    assert (golden_tbl_rdata == mutant_tbl_rdata);
    assert (golden_bist_done == mutant_bist_done);
    assert (golden_bist_fail == mutant_bist_fail);
  end

  // Probes joined to the golden copy's registers by the model
  (* keep *) logic [3:0] started;
  (* keep *) logic       slot_second;
  (* keep *) logic       product_valid;
  (* keep *) logic       ratio_valid;
  (* keep *) logic       power_valid;
  (* keep *) logic       mantissa_valid;
  (* keep *) logic       term_valid;
  (* keep *) logic       close_busy;
  (* keep *) logic [4:0] close_step;

  // A pipeline register without reset counts only while its stage is valid, and a close
  // register only from the step after the one that loads it. Both copies start alike, and the
  // first reset edge clears every valid bit and the close step.
  (* keep *) logic start;
  (* keep *) logic product_checked;
  (* keep *) logic ratio_checked;
  (* keep *) logic power_checked;
  (* keep *) logic mantissa_checked;
  (* keep *) logic term_checked;
  (* keep *) logic close_second;
  (* keep *) logic close_third;
  (* keep *) logic close_fourth;

  assign start = started == 4'd0;
  assign product_checked = start || product_valid;
  assign ratio_checked = start || ratio_valid;
  assign power_checked = start || power_valid;
  assign mantissa_checked = start || mantissa_valid;
  assign term_checked = start || term_valid;
  assign close_second = start || (close_busy && close_step >= 5'd2);
  assign close_third = start || (close_busy && close_step >= 5'd3);
  assign close_fourth = start || (close_busy && close_step >= 5'd4);

  // From the first reset edge on, product_valid is high only with slot_second or ratio_valid,
  // so the mutant's clock runs whenever the RTL's does, and an idle close sequence rests at step
  // 0 or 19, where no step register loads
  always @(*) begin
    if (started != 4'd0) begin
      if (slot_second) begin
        assert (product_valid);
      end
      if (product_valid) begin
        assert (slot_second || ratio_valid);
      end
      if (close_busy) begin
        assert (close_step >= 5'd1 && close_step <= 5'd18);
      end else begin
        assert (close_step == 5'd0 || close_step == 5'd19);
      end
    end
  end

endmodule
