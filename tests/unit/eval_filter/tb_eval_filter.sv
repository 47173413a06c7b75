// Unit testbench of rlm_eval_filter, driven by a case file from the model

`timescale 1ps / 1ps

module tb_eval_filter;
  import rlm_pkg::*;

  localparam int DEPTH = 1 << 15;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               rst_n_early = 1'b0;
  logic               sym_valid = 1'b0;
  logic [1:0]         sym_carrier = '0;
  logic [15:0]        sym_bler = '0;
  carrier_cfg_t [2:0] cfg;
  logic               tables_blocked = 1'b0;
  logic [31:0]        ind_data;
  logic               ind_valid;
  logic               ind_ready = 1'b0;
  logic [2:0]         ev_overflow_carrier;
  logic               ev_overflow;

  always #339 clk = ~clk;

  rlm_eval_filter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_early   (rst_n_early),
    .sym_valid     (sym_valid),
    .sym_carrier   (sym_carrier),
    .sym_bler      (sym_bler),
    .cfg           (cfg),
    .tables_blocked(tables_blocked),
    .ind_data      (ind_data),
    .ind_valid     (ind_valid),
    .ind_ready     (ind_ready),
    .ev_overflow_carrier(ev_overflow_carrier)
  );

  logic [79:0] lines [DEPTH];
  int          errors = 0;
  int          handed = 0;
  int          overflows = 0;

  // One indication is decided in a cycle, so at most one carrier's overflow pulses
  assign ev_overflow = |ev_overflow_carrier;
  int          expected_words;
  int          expected_drops;
  int          word_base;
  bit          running = 1'b0;
  int          case_cycle = 0;

  // Inputs change a little after the edge
  task automatic next_cycle();
    @(posedge clk);
    #20;
  endtask

  // Handshakes and overflow pulses, sampled mid-cycle
  always @(negedge clk) begin
    if (!rst_n && ind_valid) begin
      $display("ERROR: ind_valid high while the filter is in reset");
      errors++;
    end
    if (running && ind_valid && ind_ready) begin
      if (handed >= expected_words) begin
        $display("ERROR: extra indication %08x", ind_data);
        errors++;
      end else if (ind_data !== lines[word_base + handed][31:0]) begin
        $display("ERROR: indication %0d is %08x, expected %08x", handed, ind_data, lines[word_base + handed][31:0]);
        errors++;
      end else if (case_cycle != int'(lines[word_base + handed][63:32])) begin
        $display("ERROR: indication %0d handed over in cycle %0d, expected in cycle %0d", handed, case_cycle,
                 lines[word_base + handed][63:32]);
        errors++;
      end
      handed++;
    end
    if (running && ev_overflow) begin
      if (!$onehot(ev_overflow_carrier)) begin
        $display("ERROR: overflow pulses on several carriers at once (%b)", ev_overflow_carrier);
        errors++;
      end
      overflows++;
    end
  end

  initial begin
    string path;
    int cycles;
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case=FILE given");
    end
    $readmemh(path, lines);
    if ($isunknown(lines[3])) begin
      $fatal(1, "case file %s is empty or unreadable", path);
    end
    for (int carrier = 0; carrier < 3; carrier++) begin
      cfg[carrier] = lines[carrier][75:0];
    end
    cycles = int'(lines[3][63:32]);
    expected_words = int'(lines[3][31:16]);
    expected_drops = int'(lines[3][15:0]);
    word_base = 4 + cycles;

    // Reset, with the early reset leading by a cycle
    repeat (4) next_cycle();
    rst_n_early <= 1'b1;
    next_cycle();
    rst_n <= 1'b1;
    next_cycle();

    running = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [79:0] line;
      line = lines[4 + cycle];
      sym_valid <= line[0];
      sym_carrier <= line[2:1];
      sym_bler <= line[18:3];
      tables_blocked <= line[19];
      ind_ready <= line[20];
      case_cycle = cycle;
      next_cycle();
    end
    sym_valid <= 1'b0;
    ind_ready <= 1'b1;
    for (int cycle = cycles; cycle < cycles + 20; cycle++) begin
      case_cycle = cycle;
      next_cycle();
    end

    if (handed != expected_words) begin
      $display("ERROR: %0d indications handed over, expected %0d", handed, expected_words);
      errors++;
    end
    if (overflows != expected_drops) begin
      $display("ERROR: %0d overflow pulses, expected %0d", overflows, expected_drops);
      errors++;
    end

    // Reset with an indication waiting: ind_valid must already be low at the first edge in reset
    running = 1'b0;
    cfg[0].enable = 1'b1;
    cfg[0].period = 16'd1;
    cfg[0].q_out = 16'd0;
    tables_blocked <= 1'b0;
    sym_valid <= 1'b1;
    sym_carrier <= 2'd0;
    sym_bler <= 16'hffff;
    ind_ready <= 1'b0;
    next_cycle();
    sym_valid <= 1'b0;
    repeat (6) next_cycle();
    if (!ind_valid) begin
      $display("ERROR: no indication waiting before the reset");
      errors++;
    end
    rst_n_early <= 1'b0;
    next_cycle();
    rst_n <= 1'b0;
    repeat (3) next_cycle();

    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", path, errors);
    end
    $display("PASS %s: %0d indications, %0d dropped", path, handed, overflows);
    $finish;
  end

endmodule
