// Register file: map, apply and table handshakes, each side reset alone in mid-request

module regfile_tb;

  import rlm_pkg::*;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] APPLY = 16'h0001;
  localparam logic [15:0] STATUS = 16'h0002;
  localparam logic [15:0] TBL_ADDR = 16'h0003;
  localparam logic [15:0] TBL_WDATA_LO = 16'h0004;
  localparam logic [15:0] TBL_WDATA_HI = 16'h0005;
  localparam logic [15:0] TBL_CMD = 16'h0006;
  localparam logic [15:0] TBL_RDATA_LO = 16'h0007;
  localparam logic [15:0] TBL_RDATA_HI = 16'h0008;
  localparam int CLK_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 8;
  // A version unlike any release's, so that a swapped bit of STATUS [15:12] shows
  localparam logic [3:0] VERSION = 4'b1010;
  localparam logic [15:0] V = {VERSION, 12'h000};

  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_clk_n;
  logic reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  carrier_cfg_t [CARRIERS-1:0] cfg;
  logic cfg_apply;
  logic tbl_start;
  logic tbl_write;
  logic tbl_select;
  logic [7:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic tbl_done = 1'b0;
  logic [31:0] tbl_rdata = '0;
  logic [2:0] ev_framing_carrier = 3'b000;
  logic [2:0] ev_overflow_carrier = 3'b000;
  logic ev_length_fault = 1'b0;
  logic tables_blocked = 1'b0;
  logic [3:0] version = VERSION;
  int errors = 0;

  // The block passes the ring reset through a synchronizer in clk, left out here
  assign ring_rst_clk_n = ring_rst_n;

  rlm_regfile dut (.*);

  always #5 ring_clk = ~ring_clk;
  always #0.339 clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s at %0t", message, $time);
      errors++;
    end
  endtask

  // Mapping unit model: one access at a time, tbl_done after a set latency
  logic [31:0] table_memory [2][256];
  int table_latency = 5;
  int apply_count = 0;
  int start_count = 0;
  logic [41:0] last_access;

  always @(posedge clk) begin
    if (cfg_apply) begin
      apply_count++;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && tbl_start) begin
        start_count++;
        last_access = {tbl_write, tbl_select, tbl_addr, tbl_wdata};
        for (int wait_cycle = 0; wait_cycle < table_latency && rst_n; wait_cycle++) begin
          @(posedge clk);
        end
        if (rst_n) begin
          #0.05;
          if (last_access[41]) begin
            table_memory[last_access[40]][last_access[39:32]] = last_access[31:0];
          end
          tbl_rdata = table_memory[last_access[40]][last_access[39:32]];
          tbl_done = 1'b1;
          @(posedge clk);
          #0.05 tbl_done = 1'b0;
          tbl_rdata = 32'hDEAD_0000;
        end
      end
    end
  end

  // Ring-side access, as the ring node presents it
  task automatic ring_write(input logic [15:0] address, input logic [15:0] data);
    reg_address = address;
    reg_wdata = data;
    reg_write = 1'b1;
    @(posedge ring_clk);
    #1 reg_write = 1'b0;
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [15:0] data);
    reg_address = address;
    #1 data = reg_rdata;
    @(posedge ring_clk);
    #1;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #1;
  endtask

  task automatic wait_idle();
    logic [15:0] status;
    int polls = 0;
    do begin
      ring_read(STATUS, status);
      polls++;
    end while (status[4:3] != 2'b00 && polls < 400);
    check(polls < 400, "ring side stays busy");
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [15:0] value, input string name);
    logic [15:0] data;
    ring_read(address, data);
    check(data == value, $sformatf("%s: read %h, expected %h", name, data, value));
  endtask

  task automatic table_access(input bit write, input bit select, input logic [7:0] index, input logic [31:0] data);
    ring_write(TBL_ADDR, {7'd0, select, index});
    ring_write(TBL_WDATA_LO, data[15:0]);
    ring_write(TBL_WDATA_HI, data[31:16]);
    ring_write(TBL_CMD, write ? 16'd2 : 16'd1);
  endtask

  // A length-fault event with the framing events of its cycle
  task automatic length_event(input logic [2:0] framing);
    @(posedge clk);
    #0.05 ev_length_fault = 1'b1;
    ev_framing_carrier = framing;
    @(posedge clk);
    #0.05 ev_length_fault = 1'b0;
    ev_framing_carrier = 3'b000;
  endtask

  task automatic clk_reset(input int delay_cycles);
    repeat (delay_cycles) @(posedge clk);
    #0.05 rst_n = 1'b0;
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #0.05 rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int delay_cycles);
    repeat (delay_cycles) @(posedge ring_clk);
    #1 ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
  endtask

  logic [15:0] data;
  int apply_before;
  int start_before;

  initial begin
    for (int index = 0; index < 256; index++) begin
      table_memory[0][index] = {8'hB0, 8'(index), 16'(index * 3)};
      table_memory[1][index] = {8'hC0, 8'(index), 16'(index * 5)};
    end
    ring_idle(2);
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #0.05 rst_n = 1'b1;
    ring_idle(RING_RESET_CYCLES);
    ring_rst_n = 1'b1;

    // Reset values
    expect_read(ID, 16'h524C, "ID");
    expect_read(16'h0101, 16'd273, "NPRB reset");
    expect_read(16'h0124, 16'h0036, "SHIFTS reset");
    expect_read(16'h0125, 16'h1999, "Q_OUT reset");
    expect_read(16'h0126, 16'h051F, "Q_IN reset");
    expect_read(16'h0127, 16'd280, "PERIOD reset");
    expect_read(16'h0130, 16'h0000, "unmapped carrier 3");
    expect_read(16'h0108, 16'h0000, "unmapped field");
    expect_read(16'h0009, 16'h0000, "unmapped global");
    check(cfg[0].enable == 1'b0 && cfg[2].nprb == 9'd273, "shadow reset values");

    // Write, read back and apply
    ring_write(16'h0100, 16'h0001);
    ring_write(16'h0101, 16'hFF6A);
    ring_write(16'h0112, 16'h0042);
    ring_write(16'h0113, 16'h0003);
    ring_write(16'h0124, 16'h00A5);
    ring_write(16'h0125, 16'h1234);
    ring_write(16'h0126, 16'h5678);
    ring_write(16'h0127, 16'h9ABC);
    expect_read(16'h0101, 16'h016A, "NPRB keeps 9 bits");
    expect_read(16'h0124, 16'h00A5, "SHIFTS read back");
    check(cfg[0].enable == 1'b0, "shadow unchanged before apply");
    apply_before = apply_count;
    ring_write(APPLY, 16'h0001);
    expect_read(APPLY, 16'h0001, "APPLY busy");
    // A live write right behind the apply must not reach this snapshot
    ring_write(16'h0101, 16'h0011);
    wait_idle();
    check(apply_count == apply_before + 1, "one apply pulse");
    check(cfg[0].enable && cfg[0].nprb == 9'h16A && cfg[1].beta_index == 8'h42 && cfg[1].curve == 2'd3, "applied carrier 0 and 1");
    check(cfg[2].slow_shift == 4'h5 && cfg[2].fast_shift == 4'hA && cfg[2].q_out == 16'h1234 && cfg[2].q_in == 16'h5678 && cfg[2].period == 16'h9ABC, "applied carrier 2");

    // Apply while busy is sent again with the later values
    apply_before = apply_count;
    ring_write(APPLY, 16'h0001);
    ring_write(16'h0101, 16'h0022);
    ring_write(APPLY, 16'h0001);
    wait_idle();
    check(apply_count == apply_before + 2, "apply while busy runs once more");
    check(cfg[0].nprb == 9'h022, "second apply carries the later write");
    ring_write(APPLY, 16'h0000);
    ring_idle(20);
    check(apply_count == apply_before + 2, "APPLY with 0 does nothing");

    // Status bits, cleared by an apply
    expect_read(STATUS, V | 16'h0000, "status clear");
    @(posedge clk);
    #0.05 ev_framing_carrier = 3'b001;
    @(posedge clk);
    #0.05 ev_framing_carrier = 3'b000;
    ring_idle(3);
    expect_read(STATUS, V | 16'h0021, "framing sticky, carrier 0");
    ev_overflow_carrier = 3'b100;
    @(posedge clk);
    #0.05 ev_overflow_carrier = 3'b000;
    tables_blocked = 1'b1;
    ring_idle(3);
    expect_read(STATUS, V | 16'h0427, "overflow of carrier 2 and tables_blocked");
    ring_write(APPLY, 16'h0001);
    wait_idle();
    expect_read(STATUS, V | 16'h0004, "apply clears framing and overflow");
    tables_blocked = 1'b0;

    // An event in the apply's cycle wins, bit by bit: all three framing bits and overflow of
    // carrier 1 set, then carrier 1's framing event and carrier 2's overflow event in the cycle
    // that the apply clears in
    @(posedge clk);
    #0.05 ev_framing_carrier = 3'b111;
    ev_overflow_carrier = 3'b010;
    @(posedge clk);
    #0.05 ev_framing_carrier = 3'b000;
    ev_overflow_carrier = 3'b000;
    ring_idle(3);
    expect_read(STATUS, V | 16'h02E3, "three framing bits and overflow of carrier 1");
    ring_write(APPLY, 16'h0001);
    do begin
      @(posedge clk);
      #0.05;
    end while (!cfg_apply);
    ev_framing_carrier = 3'b010;
    ev_overflow_carrier = 3'b100;
    @(posedge clk);
    #0.05 ev_framing_carrier = 3'b000;
    ev_overflow_carrier = 3'b000;
    check(dut.framing_carrier_sticky == 3'b010 && dut.overflow_carrier_sticky == 3'b100,
          "events in the apply's cycle kept, the other bits cleared");
    wait_idle();
    expect_read(STATUS, V | 16'h0443, "framing of carrier 1 and overflow of carrier 2 kept through the apply");
    ring_write(APPLY, 16'h0001);
    wait_idle();
    expect_read(STATUS, V | 16'h0000, "the next apply clears them");

    // Length fault: set with its carrier's framing bit, cleared with it by an apply, kept with it by
    // an event in the apply's cycle, cleared by rst_n and not by ring_rst_n
    length_event(3'b100);
    ring_idle(3);
    expect_read(STATUS, V | 16'h0881, "length fault with framing of carrier 2");
    ring_write(APPLY, 16'h0001);
    wait_idle();
    expect_read(STATUS, V | 16'h0000, "apply clears the length fault");
    length_event(3'b001);
    ring_idle(3);
    ring_write(APPLY, 16'h0001);
    do begin
      @(posedge clk);
      #0.05;
    end while (!cfg_apply);
    ev_length_fault = 1'b1;
    ev_framing_carrier = 3'b010;
    @(posedge clk);
    #0.05 ev_length_fault = 1'b0;
    ev_framing_carrier = 3'b000;
    check(dut.length_sticky && dut.framing_carrier_sticky == 3'b010, "length fault in the apply's cycle kept");
    wait_idle();
    expect_read(STATUS, V | 16'h0841, "length fault and framing of carrier 1 kept through the apply");
    ring_reset(0);
    ring_idle(4);
    expect_read(STATUS, V | 16'h0841, "ring_rst_n keeps the length fault");
    clk_reset(0);
    ring_idle(3);
    expect_read(STATUS, V | 16'h0000, "rst_n clears the length fault");
    // Bit 0 hides the length fault, so a framing event alone shows whether rst_n cleared it
    @(posedge clk);
    #0.05 ev_framing_carrier = 3'b100;
    @(posedge clk);
    #0.05 ev_framing_carrier = 3'b000;
    ring_idle(3);
    expect_read(STATUS, V | 16'h0081, "no length fault left behind rst_n");
    ring_write(APPLY, 16'h0001);
    wait_idle();

    // The length fault reads only with a framing bit. The clk side never holds it alone, so the
    // assertion that says so is off while this is forced.
    $assertoff(0, dut);
    ev_length_fault = 1'b1;
    @(posedge clk);
    #0.05 ev_length_fault = 1'b0;
    ring_idle(3);
    expect_read(STATUS, V | 16'h0000, "length fault alone reads zero");
    length_event(3'b000);
    ev_framing_carrier = 3'b001;
    @(posedge clk);
    #0.05 ev_framing_carrier = 3'b000;
    ring_idle(3);
    expect_read(STATUS, V | 16'h0821, "length fault reads with a framing bit");
    ring_write(APPLY, 16'h0001);
    wait_idle();
    $asserton(0, dut);
    expect_read(STATUS, V | 16'h0000, "apply clears both");

    // Table write and read back on both tables
    start_before = start_count;
    table_access(1'b1, 1'b0, 8'h12, 32'h1357_9BDF);
    expect_read(TBL_CMD, 16'h0001, "TBL_CMD busy");
    wait_idle();
    check(last_access == {1'b1, 1'b0, 8'h12, 32'h1357_9BDF}, "table write fields");
    table_access(1'b1, 1'b1, 8'hFE, 32'h2468_ACE0);
    wait_idle();
    table_access(1'b0, 1'b0, 8'h12, 32'h0);
    wait_idle();
    expect_read(TBL_RDATA_LO, 16'h9BDF, "beta read low");
    expect_read(TBL_RDATA_HI, 16'h1357, "beta read high");
    table_access(1'b0, 1'b1, 8'hFE, 32'h0);
    wait_idle();
    expect_read(TBL_RDATA_LO, 16'hACE0, "curve read low");
    expect_read(TBL_RDATA_HI, 16'h2468, "curve read high");
    check(start_count == start_before + 4, "four table accesses");

    // A command while busy is ignored, and a bad command does nothing
    table_latency = 40;
    start_before = start_count;
    table_access(1'b0, 1'b0, 8'h01, 32'h0);
    ring_write(TBL_CMD, 16'd2);
    ring_write(TBL_CMD, 16'd3);
    wait_idle();
    ring_write(TBL_CMD, 16'd0);
    ring_idle(20);
    check(start_count == start_before + 1, "command while busy ignored");
    expect_read(TBL_RDATA_LO, 16'h0003, "read of entry 1");

    // A slow access holds the port busy until its data is back
    table_latency = 1000;
    table_access(1'b0, 1'b1, 8'h33, 32'h0);
    ring_idle(30);
    expect_read(TBL_CMD, 16'h0001, "busy through a slow access");
    wait_idle();
    expect_read(TBL_RDATA_LO, table_memory[1][8'h33][15:0], "slow access read data");

    // After a ring reset in mid-access the port stays busy until the clk
    // side is done, and a command in that time is ignored
    start_before = start_count;
    table_access(1'b0, 1'b0, 8'h34, 32'h0);
    ring_idle(10);
    ring_reset(0);
    expect_read(TBL_CMD, 16'h0001, "busy after ring reset in mid-access");
    table_access(1'b0, 1'b1, 8'h35, 32'h0);
    wait_idle();
    check(start_count == start_before + 1, "command behind a ring reset ignored");
    expect_read(TBL_RDATA_LO, 16'h0000, "no read data after ring reset");

    // clk reset alone at every clk cycle of an apply
    for (int offset = 0; offset < 110; offset++) begin
      apply_before = apply_count;
      ring_write(16'h0101, 16'(offset));
      fork
        ring_write(APPLY, 16'h0001);
        clk_reset(offset);
      join
      wait_idle();
      check(apply_count - apply_before <= 1, $sformatf("clk reset at %0d repeats an apply", offset));
      apply_before = apply_count;
      ring_write(APPLY, 16'h0001);
      wait_idle();
      check(apply_count == apply_before + 1 && cfg[0].nprb == 9'(offset), $sformatf("apply after clk reset at %0d", offset));
    end

    // ring reset alone at every ring cycle of an apply
    for (int offset = 0; offset < 12; offset++) begin
      ring_write(16'h0101, 16'(offset + 200));
      apply_before = apply_count;
      fork
        ring_write(APPLY, 16'h0001);
        ring_reset(offset);
      join
      ring_idle(40);
      check(apply_count - apply_before <= 1, $sformatf("ring reset at %0d repeats an apply", offset));
      check(cfg[0].nprb == 9'd273 || cfg[0].nprb == 9'(offset + 200) || apply_count == apply_before, $sformatf("ring reset at %0d applies a wrong value", offset));
      ring_write(16'h0101, 16'(offset + 100));
      apply_before = apply_count;
      ring_write(APPLY, 16'h0001);
      wait_idle();
      check(apply_count == apply_before + 1 && cfg[0].nprb == 9'(offset + 100), $sformatf("apply after ring reset at %0d", offset));
    end

    // clk reset alone at every clk cycle of a table read
    table_latency = 20;
    for (int offset = 0; offset < 140; offset++) begin
      start_before = start_count;
      table_access(1'b0, 1'b1, 8'(offset), 32'h0);
      fork
        clk_reset(offset);
      join_none
      ring_idle(2);
      wait fork;
      wait_idle();
      check(start_count - start_before <= 1, $sformatf("clk reset at %0d repeats a table access", offset));
      start_before = start_count;
      table_access(1'b0, 1'b0, 8'(offset), 32'h0);
      wait_idle();
      check(start_count == start_before + 1, $sformatf("table access after clk reset at %0d", offset));
      expect_read(TBL_RDATA_LO, table_memory[0][offset][15:0], $sformatf("table read after clk reset at %0d", offset));
    end

    // ring reset alone at every ring cycle of a table read
    for (int offset = 0; offset < 16; offset++) begin
      start_before = start_count;
      table_access(1'b0, 1'b1, 8'(offset), 32'h0);
      ring_reset(offset);
      wait_idle();
      check(start_count - start_before <= 1, $sformatf("ring reset at %0d repeats a table access", offset));
      expect_read(TBL_RDATA_LO, 16'h0000, $sformatf("ring reset at %0d leaves stale read data", offset));
      start_before = start_count;
      table_access(1'b0, 1'b0, 8'(offset + 1), 32'h0);
      wait_idle();
      check(start_count == start_before + 1, $sformatf("table access after ring reset at %0d", offset));
      expect_read(TBL_RDATA_LO, table_memory[0][offset + 1][15:0], $sformatf("table read after ring reset at %0d", offset));
    end

    // Resets alone with nothing pending create nothing
    apply_before = apply_count;
    start_before = start_count;
    clk_reset(0);
    ring_reset(0);
    ring_idle(30);
    check(apply_count == apply_before && start_count == start_before, "resets alone create no action");

    // An access in the first cycle after each reset ends
    fork
      clk_reset(0);
      ring_reset(0);
    join
    ring_write(16'h0101, 16'h0077);
    ring_write(APPLY, 16'h0001);
    wait_idle();
    check(cfg[0].nprb == 9'h077, "apply in the first ring cycle after both resets");
    ring_reset(0);
    table_access(1'b0, 1'b0, 8'h09, 32'h0);
    wait_idle();
    expect_read(TBL_RDATA_LO, table_memory[0][9][15:0], "table read in the first ring cycle after ring reset");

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
