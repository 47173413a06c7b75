// March C- through each wrapper: a good macro passes, stuck bits fail

module collar_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_active = 1'b0;
  logic bist_start = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [127:0] wdata = '0;
  logic [2:0] done;
  logic [2:0] fail;
  logic [63:0] rdata64;
  logic [127:0] rdata128;
  logic [31:0] rdata32;
  int errors = 0;

  always #1 clk = ~clk;

  rlm_sram_256x64 u_sram64 (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .ce(ce), .we(we), .addr(addr), .wdata(wdata[63:0]),
    .rdata(rdata64), .bist_active(bist_active), .bist_start(bist_start), .bist_done(done[0]), .bist_fail(fail[0])
  );

  rlm_sram_256x128 u_sram128 (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .ce(ce), .we(we), .addr(addr), .wdata(wdata),
    .rdata(rdata128), .bist_active(bist_active), .bist_start(bist_start), .bist_done(done[1]), .bist_fail(fail[1])
  );

  rlm_sram_256x32 u_sram32 (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .ce(ce), .we(we), .addr(addr), .wdata(wdata[31:0]),
    .rdata(rdata32), .bist_active(bist_active), .bist_start(bist_start), .bist_done(done[2]), .bist_fail(fail[2])
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  // One run: returns cycles from start pulse to all done
  task automatic run_bist(output int cycles);
    bist_active = 1'b1;
    @(posedge clk);
    #0.1 bist_start = 1'b1;
    @(posedge clk);
    #0.1 bist_start = 1'b0;
    cycles = 1;
    while (done !== 3'b111 && cycles < 4000) begin
      @(posedge clk);
      #0.1 cycles++;
    end
    #0.1 bist_active = 1'b0;
  endtask

  int cycles;

  initial begin
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    check(done === 3'b000 && fail === 3'b000, "done and fail clear after reset");

    // Functional path
    @(posedge clk);
    #0.1 ce = 1'b1;
    we = 1'b1;
    addr = 8'h5A;
    wdata = {4{32'hA5C3_0F96}};
    @(posedge clk);
    #0.1 we = 1'b0;
    @(posedge clk);
    #0.1 ce = 1'b0;
    check(rdata64 === wdata[63:0] && rdata128 === wdata && rdata32 === wdata[31:0], "functional write and read");

    // Good memories
    run_bist(cycles);
    $display("good run: %0d cycles", cycles);
    check(done === 3'b111, "done on good memories");
    check(fail === 3'b000, "no fail on good memories");
    check(cycles == 2563, "run length 2,560 operations plus 3");
    check(u_sram64.u_ram.model.mem[8'h5A] === '0, "March C- leaves the memory cleared");

    // Result held after bist_active falls
    repeat (5) @(posedge clk);
    check(done === 3'b111 && fail === 3'b000, "result held");

    // Reset while idle clears the result through the closed clock gate
    #0.1 rst_n = 1'b0;
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    check(done === 3'b000, "reset clears done while idle");

    // Stuck-at-1 on one bit of the 64-bit macro
    u_sram64.u_ram.model.stuck_address = 37;
    u_sram64.u_ram.model.stuck_mask = 64'h0000_0100_0000_0000;
    u_sram64.u_ram.model.stuck_value = '1;
    // Stuck-at-0 on the top bit of the 32-bit macro, last address
    u_sram32.u_ram.model.stuck_address = 255;
    u_sram32.u_ram.model.stuck_mask = 32'h8000_0000;
    u_sram32.u_ram.model.stuck_value = '0;
    run_bist(cycles);
    check(fail === 3'b101, "stuck bits fail their macros only");

    // Next start clears the result
    u_sram64.u_ram.model.stuck_mask = '0;
    u_sram32.u_ram.model.stuck_mask = '0;
    run_bist(cycles);
    check(fail === 3'b000 && done === 3'b111, "fail cleared by the next start");

    // Reset in mid-run aborts it
    bist_active = 1'b1;
    @(posedge clk);
    #0.1 bist_start = 1'b1;
    @(posedge clk);
    #0.1 bist_start = 1'b0;
    repeat (700) @(posedge clk);
    #0.1 rst_n = 1'b0;
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    check(done === 3'b000 && fail === 3'b000, "reset clears the result");
    repeat (3000) @(posedge clk);
    check(done === 3'b000, "aborted run does not finish");
    check(u_sram64.u_collar.running === 1'b0, "aborted run stopped");
    #0.1 bist_active = 1'b0;

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
