// TAP controller against a behavioural clk side

module tap_tb;

  localparam real TCK_HALF_NS = 20.0;
  // Version field from the tie cells, as the release's version setting gives it
  localparam logic [31:0] IDCODE = {4'(`RELEASE_VERSION), 28'hC5A_1001};

  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic bist_req;
  logic bist_ack = 1'b0;
  logic bist_active = 1'b0;
  logic status_done = 1'b0;
  logic status_pass = 1'b0;
  logic [17:0] status_fail_map = '0;
  logic [4:0] status_first_fail = '0;
  logic scan_mode;
  logic [3:0] version;
  int errors = 0;
  int requests = 0;

  rlm_tap dut (
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en),
    .bist_req(bist_req), .bist_ack(bist_ack), .bist_active(bist_active), .status_done(status_done),
    .status_pass(status_pass), .status_fail_map(status_fail_map), .status_first_fail(status_first_fail),
    .scan_mode(scan_mode), .version(version)
  );

  `include "jtag_tasks.svh"

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  // Behavioural clk side of the start handshake: acknowledges after a delay,
  // runs for 3 us, then shows done with a fixed result
  initial begin
    forever begin
      wait (bist_req === 1'b1);
      #57;
      requests++;
      bist_ack = 1'b1;
      bist_active = 1'b1;
      status_done = 1'b0;
      wait (bist_req === 1'b0);
      #31 bist_ack = 1'b0;
      #3000;
      status_pass = 1'b0;
      status_fail_map = 18'h2_2001;
      status_first_fail = 5'd0;
      bist_active = 1'b0;
      status_done = 1'b1;
    end
  end

  // tdo may only change on a falling edge of tck
  always @(tdo or tdo_en) begin
    if (trst_n && tck !== 1'b0) begin
      $display("FAIL tdo changed while tck high at %0t", $time);
      errors++;
    end
  end

  logic [63:0] data;
  logic [3:0] captured;
  bit enable_seen;
  logic [3:0] unused_codes [6] = '{4'b0000, 4'b0010, 4'b0011, 4'b0111, 4'b1000, 4'b1110};

  initial begin
    #10 trst_n = 1'b0;
    #100 trst_n = 1'b1;

    // IDCODE after reset
    jtag_move(1'b0);
    jtag_dr(32, 64'h0, data, enable_seen);
    check(data[31:0] == IDCODE, $sformatf("IDCODE after trst_n, got %h", data[31:0]));
    check(version == IDCODE[31:28], $sformatf("version for STATUS [15:12] %0d, expected %0d", version, IDCODE[31:28]));
    check(enable_seen, "tdo_en high in Shift-DR");
    check(tdo_en == 1'b0, "tdo_en low outside shift");

    // Instruction capture and BYPASS
    jtag_ir(4'b1111, captured, enable_seen);
    check(captured == 4'b0001, "IR captures 0001");
    check(enable_seen, "tdo_en high in Shift-IR");
    jtag_dr(9, 64'h1A5, data, enable_seen);
    check(data[8:0] == 9'h14A, $sformatf("BYPASS delays by one bit, got %h", data[8:0]));

    // Unused codes select BYPASS
    foreach (unused_codes[index]) begin
      logic [3:0] code;
      code = unused_codes[index];
      jtag_ir(code, captured, enable_seen);
      jtag_dr(5, 64'h1B, data, enable_seen);
      check(data[4:0] == 5'h16, $sformatf("code %b is BYPASS, got %h", code, data[4:0]));
    end

    // SCAN_CONFIG
    check(scan_mode == 1'b0, "scan_mode clear after reset");
    jtag_ir(4'b0110, captured, enable_seen);
    jtag_dr(1, 64'h1, data, enable_seen);
    check(data[0] == 1'b0 && scan_mode == 1'b1, "SCAN_CONFIG sets scan_mode");
    jtag_dr(1, 64'h1, data, enable_seen);
    check(data[0] == 1'b1, "SCAN_CONFIG reads back");
    jtag_ir(4'b0001, captured, enable_seen);
    check(scan_mode == 1'b1, "scan_mode held under another instruction");

    // Test-Logic-Reset by tms clears scan_mode and selects IDCODE
    jtag_reset();
    check(scan_mode == 1'b0, "Test-Logic-Reset clears scan_mode");
    jtag_dr(32, 64'h0, data, enable_seen);
    check(data[31:0] == IDCODE, "IDCODE after Test-Logic-Reset");

    // trst_n with tck stopped, from Shift-DR under SCAN_CONFIG
    jtag_ir(4'b0110, captured, enable_seen);
    jtag_dr(1, 64'h1, data, enable_seen);
    jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    check(dut.state == dut.SHIFT_DR && scan_mode == 1'b1, "parked in Shift-DR with scan_mode set");
    #100 trst_n = 1'b0;
    #50;
    check(scan_mode == 1'b0, "trst_n clears scan_mode with tck stopped");
    check(dut.state == dut.TEST_LOGIC_RESET, "trst_n reaches Test-Logic-Reset with tck stopped");
    check(tdo_en == 1'b0, "trst_n clears tdo_en with tck stopped");
    #50 trst_n = 1'b1;
    jtag_move(1'b0);
    jtag_dr(32, 64'h0, data, enable_seen);
    check(data[31:0] == IDCODE, "IDCODE after trst_n with tck stopped");

    // Status before any run: not done, not busy
    jtag_ir(4'b0101, captured, enable_seen);
    jtag_dr(26, 64'h0, data, enable_seen);
    check(data[25:0] == 26'h0, $sformatf("status idle, got %h", data[25:0]));

    // BIST start handshake
    jtag_ir(4'b0100, captured, enable_seen);
    jtag_dr(1, 64'h0, data, enable_seen);
    check(bist_req == 1'b0 && requests == 0, "Update-DR with 0 starts nothing");
    jtag_dr(1, 64'h1, data, enable_seen);
    check(bist_req == 1'b1, "Update-DR with 1 raises the request");
    repeat (8) jtag_move(1'b0);
    check(bist_req == 1'b0 && requests == 1, "request falls after the acknowledge");
    jtag_dr(1, 64'h1, data, enable_seen);
    check(data[0] == 1'b1, "BIST_START captures busy");
    repeat (4) jtag_move(1'b0);
    check(requests == 1, "start while busy is ignored");

    // Status while running, then after done
    jtag_ir(4'b0101, captured, enable_seen);
    jtag_dr(26, 64'h0, data, enable_seen);
    check(data[25:0] == 26'h1, $sformatf("status busy, got %h", data[25:0]));
    repeat (80) jtag_move(1'b0);
    jtag_dr(26, 64'h0, data, enable_seen);
    check(data[25:0] == {5'd0, 18'h2_2001, 1'b0, 1'b1, 1'b0}, $sformatf("status done, got %h", data[25:0]));

    // trst_n in mid-handshake: the request falls and is not repeated
    jtag_ir(4'b0100, captured, enable_seen);
    jtag_dr(1, 64'h1, data, enable_seen);
    check(bist_req == 1'b1, "second request raised");
    trst_n = 1'b0;
    #10;
    check(bist_req == 1'b0, "trst_n drops the request");
    #200 trst_n = 1'b1;
    repeat (40) jtag_move(1'b0);
    check(requests == 2 && bist_req == 1'b0, "no repeated request after trst_n");

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
