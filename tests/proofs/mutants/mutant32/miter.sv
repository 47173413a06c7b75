// BIST collar against its mutant, with shared inputs and the controller's rules for bist_active

module miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,
  input  logic        bist_start,
  input  logic [63:0] mem_rdata
);

  logic        golden_ce;
  logic        golden_we;
  logic [7:0]  golden_addr;
  logic [63:0] golden_wdata;
  logic        golden_done;
  logic        golden_fail;
  logic        mutant_ce;
  logic        mutant_we;
  logic [7:0]  mutant_addr;
  logic [63:0] mutant_wdata;
  logic        mutant_done;
  logic        mutant_fail;

  reset_rule #(.LENGTH(`RESET_LENGTH)) u_reset_rule (
    .clk  (clk),
    .rst_n(rst_n)
  );

  rlm_mbist_collar u_golden (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .mem_ce     (golden_ce),
    .mem_we     (golden_we),
    .mem_addr   (golden_addr),
    .mem_wdata  (golden_wdata),
    .mem_rdata  (mem_rdata),
    .done       (golden_done),
    .fail       (golden_fail)
  );

  rlm_mbist_collar_mutant u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .mem_ce     (mutant_ce),
    .mem_we     (mutant_we),
    .mem_addr   (mutant_addr),
    .mem_wdata  (mutant_wdata),
    .mem_rdata  (mem_rdata),
    .done       (mutant_done),
    .fail       (mutant_fail)
  );

  // Ports, in every cycle
  always @(*) begin
    assert (golden_ce == mutant_ce);
    assert (golden_we == mutant_we);
    assert (golden_addr == mutant_addr);
    assert (golden_wdata == mutant_wdata);
    assert (golden_done == mutant_done);
    assert (golden_fail == mutant_fail);
  end

  // The controller's rules (rlm_mbist): bist_start pulses only with bist_active, bist_active is low
  // after an edge that samples rst_n low, and falls only after an edge at which every collar was done
  // and no start pulsed, or that sampled rst_n low
  logic previous_active = 1'b0;
  logic previous_done = 1'b0;
  logic previous_start = 1'b0;
  logic previous_rst_n = 1'b0;

  always @(posedge clk) begin
    previous_active <= bist_active;
    previous_done <= golden_done;
    previous_start <= bist_start;
    previous_rst_n <= rst_n;
  end

  (* keep *) logic [3:0] started;

  always @(*) begin
    if (started != 4'd0) begin
      if (bist_start) begin
        assume (bist_active);
      end
      if (!previous_rst_n) begin
        assume (!bist_active);
      end
      if (previous_active && !bist_active) begin
        assume (!previous_rst_n || (previous_done && !previous_start));
      end
    end
  end

  // Probes joined to the golden copy's registers by the model
  (* keep *) logic running;
  (* keep *) logic read_issued;
  (* keep *) logic check_valid;
  (* keep *) logic read_last;
  (* keep *) logic check_last;

  // From the first reset edge on: the last read leaves the sequencer stopped, done holds only
  // with the sequencer and the read stage idle, and so does a low bist_active, so the two busy
  // terms are already low wherever only they could keep the clock running
  always @(*) begin
    if (started != 4'd0) begin
      if (read_issued && read_last) begin
        assert (!running);
      end
      if (check_valid && check_last) begin
        assert (!running && !read_issued);
      end
      if (golden_done) begin
        assert (!running && !read_issued);
      end
      if (!bist_active) begin
        assert (!running && !read_issued);
      end
    end
  end

endmodule
