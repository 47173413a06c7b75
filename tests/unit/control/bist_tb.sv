// BIST through the TAP on all 18 wrappers: start, status, fail map, resets

module bist_tb;

  localparam real TCK_HALF_NS = 20.0;
  localparam logic [3:0] IR_BIST_START = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam int RESET_CYCLES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic scan_mode;
  logic bist_req;
  logic bist_ack;
  logic bist_active;
  logic bist_start;
  logic [17:0] collar_done;
  logic [17:0] collar_fail;
  logic status_done;
  logic status_pass;
  logic [17:0] status_fail_map;
  logic [4:0] status_first_fail;
  logic cfg_apply = 1'b0;
  logic tables_blocked;
  int errors = 0;
  int start_count = 0;
  int active_cycles = 0;

  always #0.339 clk = ~clk;

  rlm_tap u_tap (
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo), .tdo_en(tdo_en),
    .bist_req(bist_req), .bist_ack(bist_ack), .bist_active(bist_active), .status_done(status_done),
    .status_pass(status_pass), .status_fail_map(status_fail_map), .status_first_fail(status_first_fail),
    .scan_mode(scan_mode)
  );

  rlm_mbist u_mbist (
    .clk(clk), .rst_n(rst_n), .start_req(bist_req), .start_ack(bist_ack), .bist_active(bist_active),
    .bist_start(bist_start), .collar_done(collar_done), .collar_fail(collar_fail), .status_done(status_done),
    .status_pass(status_pass), .status_fail_map(status_fail_map), .status_first_fail(status_first_fail),
    .cfg_apply(cfg_apply), .tables_blocked(tables_blocked)
  );

  // Macro index order: 0..11 estimate banks, 12..15 covariance, 16 beta, 17 curves
  for (genvar index = 0; index < 12; index++) begin : gen_est
    logic [63:0] rdata;
    rlm_sram_256x64 u_sram (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(64'd0), .rdata(rdata),
      .bist_active(bist_active), .bist_start(bist_start), .bist_done(collar_done[index]), .bist_fail(collar_fail[index])
    );
  end

  for (genvar index = 12; index < 16; index++) begin : gen_cov
    logic [127:0] rdata;
    rlm_sram_256x128 u_sram (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(128'd0), .rdata(rdata),
      .bist_active(bist_active), .bist_start(bist_start), .bist_done(collar_done[index]), .bist_fail(collar_fail[index])
    );
  end

  for (genvar index = 16; index < 18; index++) begin : gen_table
    logic [31:0] rdata;
    rlm_sram_256x32 u_sram (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .ce(1'b0), .we(1'b0), .addr(8'd0), .wdata(32'd0), .rdata(rdata),
      .bist_active(bist_active), .bist_start(bist_start), .bist_done(collar_done[index]), .bist_fail(collar_fail[index])
    );
  end

  `include "jtag_tasks.svh"

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s at %0t", message, $time);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (bist_start === 1'b1) begin
      start_count++;
    end
    if (bist_active === 1'b1) begin
      active_cycles++;
    end
  end

  task automatic clk_reset(input int delay_cycles);
    repeat (delay_cycles) @(posedge clk);
    #0.05 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.05 rst_n = 1'b1;
  endtask

  task automatic read_status(output logic [25:0] status);
    logic [3:0] captured;
    logic [63:0] data;
    bit enable_seen;
    jtag_ir(IR_BIST_STATUS, captured, enable_seen);
    jtag_dr(26, 64'h0, data, enable_seen);
    status = data[25:0];
  endtask

  task automatic start_bist();
    logic [3:0] captured;
    logic [63:0] data;
    bit enable_seen;
    jtag_ir(IR_BIST_START, captured, enable_seen);
    jtag_dr(1, 64'h1, data, enable_seen);
  endtask

  // Polls the status register until done, with a limit
  task automatic run_bist(output logic [25:0] status);
    int polls = 0;
    start_bist();
    do begin
      read_status(status);
      polls++;
    end while (!status[1] && polls < 20);
    check(polls < 20, "BIST never reports done");
  endtask

  logic [25:0] status;
  int starts_before;

  initial begin
    #5 trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.05 rst_n = 1'b1;
    #50 trst_n = 1'b1;
    jtag_move(1'b0);

    // After reset: not done, not busy, tables blocked until an apply
    read_status(status);
    check(status == 26'h0, $sformatf("status after reset %h", status));
    check(tables_blocked == 1'b1, "tables blocked after reset");
    @(posedge clk);
    #0.05 cfg_apply = 1'b1;
    @(posedge clk);
    #0.05 cfg_apply = 1'b0;
    check(tables_blocked == 1'b0, "apply clears tables_blocked");

    // Good run
    active_cycles = 0;
    run_bist(status);
    check(status == {5'd31, 18'h0, 1'b1, 1'b1, 1'b0}, $sformatf("good run status %h", status));
    check(start_count == 1, "one start pulse");
    check(active_cycles >= 2564 && active_cycles <= 2568, $sformatf("bist_active for %0d cycles", active_cycles));
    check(tables_blocked == 1'b1, "tables blocked after BIST");

    // Stuck bits in macros 5, 13 and 16
    gen_est[5].u_sram.u_ram.model.stuck_address = 200;
    gen_est[5].u_sram.u_ram.model.stuck_mask = 64'h1;
    gen_est[5].u_sram.u_ram.model.stuck_value = '1;
    gen_cov[13].u_sram.u_ram.model.stuck_address = 0;
    gen_cov[13].u_sram.u_ram.model.stuck_mask = 128'h1 << 127;
    gen_cov[13].u_sram.u_ram.model.stuck_value = '0;
    gen_table[16].u_sram.u_ram.model.stuck_address = 255;
    gen_table[16].u_sram.u_ram.model.stuck_mask = 32'h0001_0000;
    gen_table[16].u_sram.u_ram.model.stuck_value = '1;
    run_bist(status);
    check(status == {5'd5, 18'h1_2020, 1'b0, 1'b1, 1'b0}, $sformatf("failing run status %h", status));
    gen_est[5].u_sram.u_ram.model.stuck_mask = '0;
    run_bist(status);
    check(status == {5'd13, 18'h1_2000, 1'b0, 1'b1, 1'b0}, $sformatf("first fail moves to 13, status %h", status));
    gen_cov[13].u_sram.u_ram.model.stuck_mask = '0;
    gen_table[16].u_sram.u_ram.model.stuck_mask = '0;

    // Request left high with tck stopped: the run happens once, and a clk
    // reset after it does not start another
    starts_before = start_count;
    start_bist();
    // tck stops here, in Run-Test/Idle with the request raised
    check(bist_req == 1'b1, "request raised");
    wait (status_done === 1'b1);
    #100;
    clk_reset(0);
    repeat (3000) @(posedge clk);
    check(start_count == starts_before + 1, "clk reset after a run with tck stopped does not restart BIST");
    check(bist_active == 1'b0, "BIST idle after the reset");
    repeat (10) jtag_move(1'b0);
    check(bist_req == 1'b0, "request completes once tck runs");
    read_status(status);
    check(status[1] == 1'b0 && status[0] == 1'b0, $sformatf("status not done after the reset, %h", status));

    // clk reset in mid-run aborts it
    starts_before = start_count;
    start_bist();
    repeat (8) jtag_move(1'b0);
    check(bist_active == 1'b1, "running");
    clk_reset(10);
    check(bist_active == 1'b0, "clk reset aborts the run");
    check(tables_blocked == 1'b1, "tables blocked after an aborted run");
    repeat (3000) @(posedge clk);
    read_status(status);
    check(status == 26'h0, $sformatf("status after abort %h", status));
    check(start_count == starts_before + 1, "no restart after abort");

    // clk reset at every clk cycle of the start handshake: at most one start,
    // and never one after the reset
    for (int offset = 0; offset < 24; offset++) begin
      int starts_after_reset;
      starts_before = start_count;
      start_bist();
      fork
        clk_reset(offset);
      join_none
      wait fork;
      starts_after_reset = start_count;
      repeat (12) jtag_move(1'b0);
      repeat (3000) @(posedge clk);
      check(start_count - starts_before <= 1, $sformatf("clk reset at %0d starts BIST twice", offset));
      check(start_count == starts_after_reset, $sformatf("clk reset at %0d starts BIST after the reset", offset));
      check(bist_req == 1'b0 && bist_active == 1'b0, $sformatf("clk reset at %0d leaves the handshake open", offset));
    end

    // trst_n in mid-run leaves the run alone, and the status reads afterwards
    run_bist(status);
    starts_before = start_count;
    start_bist();
    repeat (6) jtag_move(1'b0);
    trst_n = 1'b0;
    #100 trst_n = 1'b1;
    check(bist_active == 1'b1, "trst_n does not stop a run");
    repeat (80) jtag_move(1'b0);
    read_status(status);
    check(status == {5'd31, 18'h0, 1'b1, 1'b1, 1'b0}, $sformatf("status after trst_n in mid-run %h", status));
    check(start_count == starts_before + 1, "trst_n starts nothing");

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
