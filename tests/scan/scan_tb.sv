// Scan shift through all 16 chains of the stitched netlist

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int SHIFT_HALF_NS = 50;
  localparam int TCK_HALF_NS = 20;
  localparam int IR_SCAN_CONFIG = 4'b0110;
  localparam int MARGIN = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic [15:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_out;

  logic est_tready;
  logic cov_tready;
  logic [31:0] ind_data;
  logic ind_valid;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_sof;

  rlm dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .trst_n        (trst_n),
    .est_tdata     ('0),
    .est_tvalid    (1'b0),
    .est_tlast     (1'b0),
    .est_tuser     ('0),
    .est_tready    (est_tready),
    .cov_tdata     ('0),
    .cov_tvalid    (1'b0),
    .cov_tlast     (1'b0),
    .cov_tuser     ('0),
    .cov_tready    (cov_tready),
    .ind_data      (ind_data),
    .ind_valid     (ind_valid),
    .ind_ready     (1'b0),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0),
    .ring_in_sof   (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof  (ring_out_sof),
    .tap_tms       (tms),
    .tap_tdi       (tdi),
    .tap_tdo       (tdo),
    .tap_tdo_en    (tdo_en),
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .scan_out      (scan_out)
  );

  `include "jtag_tasks.svh"

  // Chain lengths and scan_out parity from the hand-off, 16 of each
  logic [15:0] chain_table [0:2*CHAINS-1];
  int length [CHAINS];
  bit parity [CHAINS];
  int longest;

  // One shift cycle on both scan clocks. scan_out is read and scan_in changed while the clocks
  // are low, away from the rising edge.
  task automatic shift_cycle();
    #(SHIFT_HALF_NS);
    clk = 1'b1;
    ring_clk = 1'b1;
    #(SHIFT_HALF_NS);
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  bit history [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [63:0] captured;
  bit enable_seen;
  logic [3:0] ir_captured;
  string table_path;
  int failures;

  initial begin
    if (!$value$plusargs("chains=%s", table_path))
      $fatal(1, "FAIL no +chains=FILE given");
    $readmemh(table_path, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_table[chain];
      parity[chain] = chain_table[CHAINS + chain][0];
      if (length[chain] == 0)
        $fatal(1, "FAIL chain %0d has no length in %s", chain, table_path);
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Resets, then scan mode through the TAP
    #(100);
    trst_n = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    jtag_reset();
    jtag_ir(IR_SCAN_CONFIG, ir_captured, enable_seen);
    jtag_dr(1, 64'd1, captured, enable_seen);
    jtag_dr(1, 64'd1, captured, enable_seen);
    if (captured[0] !== 1'b1)
      $fatal(1, "FAIL SCAN_CONFIG reads back %b after writing 1", captured[0]);
    $display("scan mode set through SCAN_CONFIG");

    // The clock gates take scan_en on their test input, and a few cycles let their latches open.
    scan_en = 1'b1;
    repeat (4)
      shift_cycle();

    // Shift
    // After cycle k, scan_out of a chain of n flops holds the bit that entered at cycle k - n + 1,
    // inverted once a flop.
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain].push_back($urandom_range(0, 1));
        scan_in[chain] = history[chain][cycle];
      end
      shift_cycle();
      #(SHIFT_HALF_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - length[chain] + 1] ^ parity[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("FAIL chain %0d cycle %0d: scan_out %b", chain, cycle, scan_out[chain]);
          end
        end
      end
      #(SHIFT_HALF_NS / 2);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, parity %0d, %0d bits checked, %0d mismatches",
               chain, length[chain], parity[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < MARGIN)
        failures++;
    end
    if (failures == 0)
      $display("TEST PASS");
    else
      $display("FAIL %0d chains", failures);
    $finish;
  end

endmodule
