`timescale 1ns/1ps

// The table registers of rlm, seen only at its ports: the ring writes TBL_ADDR, TBL_WDATA_LO and
// TBL_WDATA_HI in either order, reads them back, writes and reads words of both tables with TBL_CMD and
// reads TBL_RDATA_LO and TBL_RDATA_HI (Cervia-RLM interface, Registers and Table access). Each data
// half is its own register, so writing one must leave the other as it was, whichever comes first.
// Every miss prints a line that starts with FAIL and the name of its check; the run ends with
// TEST PASS or TEST FAIL.
module tb_table_registers;

  localparam logic [7:0] NODE_ID = 8'h10;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_TBL_ADDR = 16'h0003;
  localparam logic [15:0] ADDRESS_TBL_WDATA_LO = 16'h0004;
  localparam logic [15:0] ADDRESS_TBL_WDATA_HI = 16'h0005;
  localparam logic [15:0] ADDRESS_TBL_CMD = 16'h0006;
  localparam logic [15:0] ADDRESS_TBL_RDATA_LO = 16'h0007;
  localparam logic [15:0] ADDRESS_TBL_RDATA_HI = 16'h0008;
  localparam logic [15:0] TABLE_READ = 16'd1;
  localparam logic [15:0] TABLE_WRITE = 16'd2;
  localparam real CLK_PERIOD_NS = 0.626;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS = 2000000.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic         est_tready;
  logic         cov_tready;
  logic [31:0]  ind_data;
  logic         ind_valid;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic [15:0]  scan_out;

  // No stream traffic; the TAP stays in Test-Logic-Reset with tck stopped, so scan mode is off
  rlm dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .tck           (1'b0),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .trst_n        (trst_n),
    .est_tdata     (192'd0),
    .est_tvalid    (1'b0),
    .est_tlast     (1'b0),
    .est_tuser     (7'd0),
    .est_tready    (est_tready),
    .cov_tdata     (64'd0),
    .cov_tvalid    (1'b0),
    .cov_tlast     (1'b0),
    .cov_tuser     (7'd0),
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
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_in       (16'h0000),
    .scan_en       (1'b0),
    .scan_out      (scan_out)
  );

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #(RING_PERIOD_NS / 4.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Verdict: each check counts its comparisons and its misses
  int errors = 0;
  int compared [string];
  int missed [string];

  task automatic expect_word(input string check, input logic [31:0] seen, input logic [31:0] expected,
                             input string what);
    if (!compared.exists(check)) begin
      compared[check] = 0;
      missed[check] = 0;
    end
    compared[check]++;
    if (seen !== expected) begin
      errors++;
      missed[check]++;
      $display("FAIL %s: %s reads %08h, expected %08h", check, what, seen, expected);
    end
  endtask

  // Ring master
  // Words go out one a ring_clk cycle. Frames that come back are collected, and a read takes the data
  // word of the first returning read frame of its address.
  logic [16:0] ring_queue [$];
  logic [47:0] ring_frames [$];
  logic [15:0] frame_words [3];
  int frame_position = 3;

  always @(posedge ring_clk) begin
    logic [16:0] word;
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      ring_in_sof <= word[16];
      ring_in_valid <= 1'b1;
      ring_in_data <= word[15:0];
    end else begin
      ring_in_sof <= 1'b0;
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_sof === 1'b1)
        frame_position = 0;
      if (frame_position < 3) begin
        frame_words[frame_position] = ring_out_data;
        frame_position++;
        if (frame_position == 3)
          ring_frames.push_back({frame_words[0], frame_words[1], frame_words[2]});
      end
    end
  end

  task automatic ring_send(input logic [3:0] operation, input logic [15:0] address, input logic [15:0] data);
    ring_queue.push_back({1'b1, operation, 4'h0, NODE_ID});
    ring_queue.push_back({1'b0, address});
    ring_queue.push_back({1'b0, data});
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [15:0] data);
    ring_send(4'h1, address, data);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [15:0] data);
    logic [47:0] frame;
    ring_frames.delete();
    ring_send(4'h2, address, 16'hDEAD);
    data = 16'hxxxx;
    for (int cycle = 0; cycle < 8 && $isunknown(data); cycle++) begin
      @(posedge ring_clk);
      while (ring_frames.size() > 0) begin
        frame = ring_frames.pop_front();
        if (frame[47:32] == {4'h2, 4'h0, NODE_ID} && frame[31:16] == address)
          data = frame[15:0];
      end
    end
    if ($isunknown(data)) begin
      errors++;
      $display("FAIL ring: no answer to a read of %04h", address);
    end
  endtask

  // The two data registers and the address register as the ring reads them
  task automatic read_registers(output logic [31:0] wdata, output logic [15:0] address);
    logic [15:0] low;
    logic [15:0] high;
    ring_read(ADDRESS_TBL_WDATA_LO, low);
    ring_read(ADDRESS_TBL_WDATA_HI, high);
    ring_read(ADDRESS_TBL_ADDR, address);
    wdata = {high, low};
  endtask

  task automatic read_rdata(output logic [31:0] rdata);
    logic [15:0] low;
    logic [15:0] high;
    ring_read(ADDRESS_TBL_RDATA_LO, low);
    ring_read(ADDRESS_TBL_RDATA_HI, high);
    rdata = {high, low};
  endtask

  // Writes the data registers in the order given: high_first writes TBL_WDATA_HI before TBL_WDATA_LO
  task automatic write_data(input logic [31:0] data, input bit high_first);
    if (high_first) begin
      ring_write(ADDRESS_TBL_WDATA_HI, data[31:16]);
      ring_write(ADDRESS_TBL_WDATA_LO, data[15:0]);
    end else begin
      ring_write(ADDRESS_TBL_WDATA_LO, data[15:0]);
      ring_write(ADDRESS_TBL_WDATA_HI, data[31:16]);
    end
  endtask

  // A command is done when TBL_CMD reads 0 again
  task automatic wait_command();
    logic [15:0] busy;
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(ADDRESS_TBL_CMD, busy);
      if (busy == 16'd0)
        return;
    end
    errors++;
    $display("FAIL ring: TBL_CMD still reads 1 after 20 polls");
  endtask

  task automatic table_write(input logic [8:0] word, input logic [31:0] data, input bit high_first);
    ring_write(ADDRESS_TBL_ADDR, {7'd0, word});
    write_data(data, high_first);
    ring_write(ADDRESS_TBL_CMD, TABLE_WRITE);
    wait_command();
  endtask

  task automatic table_read(input logic [8:0] word, output logic [31:0] data);
    ring_write(ADDRESS_TBL_ADDR, {7'd0, word});
    ring_write(ADDRESS_TBL_CMD, TABLE_READ);
    wait_command();
    read_rdata(data);
  endtask

  // Data patterns: the two halves all ones against all zeros both ways, a single one in each of the 32
  // bits with the rest zero, a single zero with the rest one, and a few mixed words
  logic [31:0] patterns [$];

  initial begin
    patterns.push_back(32'hFFFF_0000);
    patterns.push_back(32'h0000_FFFF);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      patterns.push_back(32'd1 << bit_index);
      patterns.push_back(~(32'd1 << bit_index));
    end
    patterns.push_back(32'hA5C3_5A3C);
    patterns.push_back(32'h0001_8000);
    patterns.push_back(32'hFFFE_7FFF);
    patterns.push_back(32'hFFFF_FFFF);
    patterns.push_back(32'h0000_0000);
  end

  // Power-up as the interface's reset rules allow: trst_n, then ring_rst_n asserted before rst_n and
  // released after it, each for more than its minimum length
  task automatic power_up();
    #1.0;
    trst_n = 1'b0;
    #50.0;
    trst_n = 1'b1;
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (12)
      @(posedge ring_clk);
    rst_n = 1'b1;
    repeat (12)
      @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (12)
      @(posedge ring_clk);
  endtask

  logic [31:0] wdata;
  logic [31:0] rdata;
  logic [31:0] last_read;
  logic [15:0] address;
  logic [15:0] status;

  initial begin
    power_up();

    // After reset every table register reads 0
    read_registers(wdata, address);
    expect_word("reset", wdata, 32'd0, "TBL_WDATA_HI,TBL_WDATA_LO after reset");
    expect_word("reset", {16'd0, address}, 32'd0, "TBL_ADDR after reset");
    read_rdata(rdata);
    expect_word("reset", rdata, 32'd0, "TBL_RDATA_HI,TBL_RDATA_LO after reset");
    ring_read(ADDRESS_STATUS, status);
    $display("STATUS %04h after power-up", status);

    // Halves: both registers are written over every time, in both orders, from the opposite contents,
    // so that a write of one half that reaches into the other shows at once
    foreach (patterns[i]) begin
      for (int order = 0; order < 2; order++) begin
        write_data(~patterns[i], order == 0);
        write_data(patterns[i], order == 1);
        read_registers(wdata, address);
        expect_word("halves", wdata, patterns[i],
                    $sformatf("TBL_WDATA_HI,TBL_WDATA_LO written %s first", order == 1 ? "HI" : "LO"));
      end
    end

    // One half alone leaves the other as it was
    foreach (patterns[i]) begin
      write_data(patterns[i], 1'b0);
      ring_write(ADDRESS_TBL_WDATA_LO, ~patterns[i][15:0]);
      read_registers(wdata, address);
      expect_word("one half", wdata, {patterns[i][31:16], ~patterns[i][15:0]}, "TBL_WDATA_LO written alone");
      write_data(patterns[i], 1'b1);
      ring_write(ADDRESS_TBL_WDATA_HI, ~patterns[i][31:16]);
      read_registers(wdata, address);
      expect_word("one half", wdata, {~patterns[i][31:16], patterns[i][15:0]}, "TBL_WDATA_HI written alone");
    end

    // Both tables: every pattern is written to a word of its own, alternately HI first and LO first, with
    // the data registers holding the opposite word before, and every word is then read back
    for (int select = 0; select < 2; select++) begin
      foreach (patterns[i]) begin
        write_data(~patterns[i], 1'b0);
        table_write({1'(select), 8'(i)}, patterns[i], i % 2 == 0);
      end
      foreach (patterns[i]) begin
        table_read({1'(select), 8'(i)}, rdata);
        expect_word("table", rdata, patterns[i],
                    $sformatf("%s word %0d, written %s first, read back", select ? "curve" : "beta", i,
                              i % 2 == 0 ? "HI" : "LO"));
      end
    end

    // The command copies address and data when it is taken, so the registers may be written again at
    // once: a second word is set up straight after the write command, before TBL_CMD is polled
    table_read(9'h000, last_read);
    ring_write(ADDRESS_TBL_ADDR, 16'h0080);
    write_data(32'h8001_0001, 1'b1);
    ring_write(ADDRESS_TBL_CMD, TABLE_WRITE);
    ring_write(ADDRESS_TBL_ADDR, 16'h0181);
    write_data(32'h7FFE_FFFE, 1'b1);
    wait_command();
    read_rdata(rdata);
    expect_word("copied", rdata, last_read, "TBL_RDATA_HI,TBL_RDATA_LO after a write command");
    ring_write(ADDRESS_TBL_CMD, TABLE_WRITE);
    wait_command();
    table_read(9'h080, rdata);
    expect_word("copied", rdata, 32'h8001_0001, "beta word 128, set up again before its write completed");
    table_read(9'h181, rdata);
    expect_word("copied", rdata, 32'h7FFE_FFFE, "curve word 129, written after it");
    read_registers(wdata, address);
    expect_word("copied", wdata, 32'h7FFE_FFFE, "TBL_WDATA_HI,TBL_WDATA_LO after both writes");
    expect_word("copied", {16'd0, address}, 32'h0000_0181, "TBL_ADDR after both writes");

    foreach (compared[check])
      $display("check %s: %0d compared, %0d missed", check, compared[check], missed[check]);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("FAIL watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
