// TAP sequence of the production test on the netlist: IDCODE, BIST, status and scan configuration, and a
// ring read of STATUS for the release's version

`timescale 1ns/1ps

module tap_gate_tb;

  localparam int TCK_HALF_NS = 20;
  // Version 2 (release 1.5) in IDCODE [31:28] and STATUS [15:12]. +idcode=HEX and +status_version=N
  // expect the reads of a netlist with moved version ties or of an earlier part.
  localparam logic [31:0] IDCODE = 32'h2C5A_1001;
  localparam logic [15:0] NODE_READ = 16'h2010;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] READ_FILL = 16'h5A3C;
  // Tables blocked after rst_n, nothing else set
  localparam logic [11:0] STATUS_AFTER_RESET = 12'h004;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_SCAN_CONFIG = 4'b0110;
  localparam int STATUS_BITS = 26;
  localparam int POLLS_MAX = 40;
  localparam int NO_FAIL = 31;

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

  logic est_tready;
  logic cov_tready;
  logic [31:0] ind_data;
  logic ind_valid;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_sof = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_sof;
  logic [15:0] scan_out;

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
    .ind_ready     (1'b1),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sof   (ring_in_sof),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof  (ring_out_sof),
    .tap_tms       (tms),
    .tap_tdi       (tdi),
    .tap_tdo       (tdo),
    .tap_tdo_en    (tdo_en),
    .scan_in       ('0),
    .scan_en       (1'b0),
    .scan_out      (scan_out)
  );

  `include "jtag_tasks.svh"

  // clk at the grade's period, +clk_period_ps=626 for release 2.0 or 678 for the 1.x grade
  real clk_half_ns = 0.0;
  initial begin
    real period_ps;
    if (!$value$plusargs("clk_period_ps=%f", period_ps) || period_ps <= 0.0) begin
      $display("FAIL no clk period given (+clk_period_ps)");
      $finish;
    end
    clk_half_ns = period_ps / 2000.0;
    forever #(clk_half_ns) clk = ~clk;
  end
  always #5.0 ring_clk = ~ring_clk;

  int failures = 0;
  int expected_fail;
  logic [3:0] ir_captured;
  logic [63:0] captured;
  bit enable_seen;
  logic [STATUS_BITS-1:0] status;
  logic [17:0] expected_map;
  logic [31:0] idcode;
  int status_version;
  logic [15:0] status_word;
  int polls;

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      failures++;
      $display("FAIL %s: read %h, expected %h", what, seen, wanted);
    end else begin
      $display("%s: %h", what, seen);
    end
  endtask

  // Ring master: one read frame, driven between rising edges, and the words that leave the node
  logic [16:0] ring_out_words [$];

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      ring_out_words.push_back({ring_out_sof, ring_out_data});

  task automatic ring_read(input logic [15:0] address, output logic [15:0] data);
    logic [15:0] frame [3];
    frame = '{NODE_READ, address, READ_FILL};
    ring_out_words.delete();
    for (int word = 0; word < 3; word++) begin
      @(negedge ring_clk);
      ring_in_sof = word == 0;
      ring_in_valid = 1'b1;
      ring_in_data = frame[word];
    end
    @(negedge ring_clk);
    ring_in_sof = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (4)
      @(posedge ring_clk);
    data = 'x;
    for (int word = 0; word + 2 < ring_out_words.size(); word++)
      if (ring_out_words[word] === {1'b1, NODE_READ} && ring_out_words[word + 1] === {1'b0, address})
        data = ring_out_words[word + 2][15:0];
  endtask

  initial begin
    // +expect_fail=K names the one macro that a stuck bit of the SRAM model breaks
    if (!$value$plusargs("expect_fail=%d", expected_fail))
      expected_fail = -1;
    expected_map = expected_fail >= 0 ? 18'(1) << expected_fail : '0;
    if (!$value$plusargs("idcode=%h", idcode))
      idcode = IDCODE;
    if (!$value$plusargs("status_version=%d", status_version))
      status_version = int'(IDCODE[31:28]);

    // Resets at their minimum lengths, with every clock running
    repeat (8)
      @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (8)
      @(posedge ring_clk);
    #1.0 ring_rst_n = 1'b1;
    #(TCK_HALF_NS) trst_n = 1'b1;
    jtag_reset();

    // IDCODE, selected by the reset and then by its own code
    jtag_dr(32, 64'd0, captured, enable_seen);
    expect_equal("IDCODE after reset", captured[31:0], idcode);
    jtag_ir(IR_IDCODE, ir_captured, enable_seen);
    expect_equal("IR capture", ir_captured, 4'b0001);
    if (!enable_seen) begin
      failures++;
      $display("FAIL tap_tdo_en low in Shift-IR");
    end
    jtag_dr(32, 64'd0, captured, enable_seen);
    expect_equal("IDCODE", captured[31:0], idcode);

    // The release's version over the ring
    ring_read(REG_STATUS, status_word);
    expect_equal("STATUS", status_word, {4'(status_version), STATUS_AFTER_RESET});

    // Status before any run
    jtag_ir(IR_BIST_STATUS, ir_captured, enable_seen);
    jtag_dr(STATUS_BITS, 64'd0, captured, enable_seen);
    expect_equal("BIST_STATUS before a run", captured[STATUS_BITS-1:0], '0);

    // BIST through BIST_START, then polled until done
    jtag_ir(IR_BIST_START, ir_captured, enable_seen);
    jtag_dr(1, 64'd1, captured, enable_seen);
    jtag_ir(IR_BIST_STATUS, ir_captured, enable_seen);
    polls = 0;
    do begin
      jtag_dr(STATUS_BITS, 64'd0, captured, enable_seen);
      status = captured[STATUS_BITS-1:0];
      polls++;
    end while (status[1] !== 1'b1 && polls < POLLS_MAX);
    $display("BIST done after %0d polls", polls);
    if (status[1] !== 1'b1) begin
      failures++;
      $display("FAIL BIST not done after %0d polls, status %h", polls, status);
    end
    expect_equal("BIST busy", status[0], 1'b0);
    expect_equal("BIST pass", status[2], expected_fail < 0);
    expect_equal("BIST fail map", status[20:3], expected_map);
    expect_equal("BIST first fail", status[25:21], expected_fail < 0 ? NO_FAIL : expected_fail);

    // Scan configuration set, read back and cleared
    jtag_ir(IR_SCAN_CONFIG, ir_captured, enable_seen);
    jtag_dr(1, 64'd1, captured, enable_seen);
    expect_equal("SCAN_CONFIG before", captured[0], 1'b0);
    jtag_dr(1, 64'd0, captured, enable_seen);
    expect_equal("SCAN_CONFIG after writing 1", captured[0], 1'b1);
    jtag_dr(1, 64'd0, captured, enable_seen);
    expect_equal("SCAN_CONFIG after writing 0", captured[0], 1'b0);

    if (failures == 0)
      $display("TEST PASS");
    else
      $display("FAIL %0d checks", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("FAIL time-out");
    $finish;
  end

endmodule
