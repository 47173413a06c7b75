// Clock gate of each SRAM wrapper against the enables that it should follow

module sram_gate_tb;

  localparam int WORDS = 16;
  localparam int TRAFFIC_CYCLES = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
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

  // Wrappers
  rlm_sram_256x64 u_sram64 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .ce(ce), .we(we), .addr(addr), .wdata(wdata[63:0]),
    .rdata(rdata64), .bist_active(bist_active), .bist_start(bist_start), .bist_done(done[0]), .bist_fail(fail[0])
  );

  rlm_sram_256x128 u_sram128 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .ce(ce), .we(we), .addr(addr), .wdata(wdata),
    .rdata(rdata128), .bist_active(bist_active), .bist_start(bist_start), .bist_done(done[1]), .bist_fail(fail[1])
  );

  rlm_sram_256x32 u_sram32 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .ce(ce), .we(we), .addr(addr), .wdata(wdata[31:0]),
    .rdata(rdata32), .bist_active(bist_active), .bist_start(bist_start), .bist_done(done[2]), .bist_fail(fail[2])
  );

  // Monitors of the macro clock pins
  // The expected enable is built here from the wrapper's ports and the collar's ce, not taken
  // from the wrapper's own ram_ce.
  gate_monitor u_monitor64 (
    .clk(clk), .rst_n(rst_n), .macro_clk(u_sram64.u_ram.clk), .scan_en(scan_en),
    .enable(bist_active ? u_sram64.u_collar.mem_ce : ce)
  );

  gate_monitor u_monitor128 (
    .clk(clk), .rst_n(rst_n), .macro_clk(u_sram128.u_ram.clk), .scan_en(scan_en),
    .enable(bist_active ? u_sram128.u_collar.mem_ce : ce)
  );

  gate_monitor u_monitor32 (
    .clk(clk), .rst_n(rst_n), .macro_clk(u_sram32.u_ram.clk), .scan_en(scan_en),
    .enable(bist_active ? u_sram32.u_collar.mem_ce : ce)
  );

  task automatic check(input bit condition, input string name, input string detail);
    if (!condition) begin
      errors++;
      if (errors <= 10) begin
        $display("FAIL %s: %s at %0.3f ns", name, detail, $realtime);
      end
    end
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Reference of the words in use, and the read data that the macros should show
  logic [127:0] reference [WORDS];
  logic [127:0] shown;
  bit           shown_known = 1'b0;

  // One cycle of functional traffic: the access set up here is taken at the next edge
  task automatic access(input bit enable, input bit write, input int word, input logic [127:0] data);
    ce = enable;
    we = write;
    addr = 8'(word);
    wdata = data;
    step();
    if (enable && !write) begin
      shown = reference[word];
      shown_known = 1'b1;
      check(rdata64 === shown[63:0] && rdata128 === shown && rdata32 === shown[31:0], "read_data",
            $sformatf("word %0d read %h, written %h", word, rdata128, shown));
    end else if (enable) begin
      reference[word] = data;
      shown_known = 1'b0;
    end else if (shown_known) begin
      check(rdata64 === shown[63:0] && rdata128 === shown && rdata32 === shown[31:0], "read_held",
            $sformatf("read data %h changed to %h after an idle edge", shown, rdata128));
    end
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // The block holds its functional logic in reset during BIST, so the functional ce is low
  task automatic run_bist(output int cycles);
    ce = 1'b0;
    we = 1'b0;
    bist_active = 1'b1;
    step();
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    cycles = 1;
    while (done !== 3'b111 && cycles < 4000) begin
      step();
      cycles++;
    end
    bist_active = 1'b0;
  endtask

  int cycles;
  int edges_before;
  int reads = 0;

  initial begin
    // Power-up in reset, enables low
    repeat (8) step();
    rst_n = 1'b1;
    step();

    // Fill, then read every word
    for (int word = 0; word < WORDS; word++) begin
      access(1'b1, 1'b1, word, random_word());
    end
    for (int word = 0; word < WORDS; word++) begin
      access(1'b1, 1'b0, word, random_word());
      access(1'b0, 1'b0, 0, random_word());
      access(1'b0, 1'b0, 0, random_word());
    end

    // Random traffic with idle stretches, about one access in three
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      bit enable;
      bit write;
      enable = ($urandom % 3) == 0;
      write = ($urandom % 2) == 0;
      reads += int'(enable && !write);
      access(enable, write, $urandom % WORDS, random_word());
    end
    check(reads > 400, "traffic", $sformatf("only %0d reads", reads));

    // Reset in mid-traffic: the block's enables are registers that the reset clears
    access(1'b1, 1'b0, 3, random_word());
    rst_n = 1'b0;
    ce = 1'b0;
    repeat (6) step();
    rst_n = 1'b1;
    step();
    access(1'b1, 1'b0, 3, random_word());

    // Scan shift clocks every macro whatever its enable; the read data is then unknown
    ce = 1'b0;
    we = 1'b0;
    scan_en = 1'b1;
    edges_before = u_monitor32.edges_total;
    repeat (20) step();
    check(u_monitor32.edges_total - edges_before == 20, "scan_shift",
          $sformatf("%0d macro edges in 20 shift cycles", u_monitor32.edges_total - edges_before));
    scan_en = 1'b0;
    shown_known = 1'b0;
    for (int word = 0; word < WORDS; word++) begin
      access(1'b1, 1'b0, word, random_word());
    end

    // March C- through the collars, then traffic on the cleared words
    run_bist(cycles);
    $display("BIST: %0d cycles, done %b, fail %b", cycles, done, fail);
    check(done === 3'b111 && fail === 3'b000, "bist_result", $sformatf("done %b fail %b", done, fail));
    check(cycles == 2563, "bist_result", $sformatf("%0d cycles, 2,563 expected", cycles));
    for (int word = 0; word < WORDS; word++) begin
      reference[word] = '0;
    end
    shown_known = 1'b0;
    for (int cycle = 0; cycle < 500; cycle++) begin
      access(($urandom % 3) == 0, ($urandom % 2) == 0, $urandom % WORDS, random_word());
    end

    // Reset in the middle of March C- stops the collars' accesses at its first edge
    ce = 1'b0;
    we = 1'b0;
    bist_active = 1'b1;
    step();
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    repeat (700) step();
    rst_n = 1'b0;
    repeat (6) step();
    rst_n = 1'b1;
    repeat (20) step();
    check(done === 3'b000, "bist_result", "the aborted run finished");
    bist_active = 1'b0;
    step();

    repeat (4) step();
    errors += u_monitor64.failures + u_monitor128.failures + u_monitor32.failures;
    $display("macro edges: %0d, %0d and %0d in %0d cycles; %0d reads checked", u_monitor64.edges_total,
             u_monitor128.edges_total, u_monitor32.edges_total, u_monitor32.cycles_total, reads);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
