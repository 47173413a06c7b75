// Unit testbench of rlm_mapping, driven by a case file from the model

`timescale 1ps / 1ps

module tb_mapping;
  import rlm_pkg::*;

  localparam int DEPTH = 1 << 17;
  localparam int ACCESS_LIMIT = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [19:0] in_sinr0 = '0;
  logic [19:0] in_sinr1 = '0;
  re_tag_t     in_tag = '0;
  logic        sym_valid;
  logic [1:0]  sym_carrier;
  logic [15:0] sym_bler;
  logic        tbl_start = 1'b0;
  logic        tbl_write = 1'b0;
  logic        tbl_select = 1'b0;
  logic [7:0]  tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  logic        tbl_done;
  logic [31:0] tbl_rdata;
  logic [1:0]  bist_done;
  logic [1:0]  bist_fail;

  always #339 clk = ~clk;

  rlm_mapping dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .collar_rst_n(rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_sinr0    (in_sinr0),
    .in_sinr1    (in_sinr1),
    .in_tag      (in_tag),
    .sym_valid   (sym_valid),
    .sym_carrier (sym_carrier),
    .sym_bler    (sym_bler),
    .tbl_start   (tbl_start),
    .tbl_write   (tbl_write),
    .tbl_select  (tbl_select),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done),
    .tbl_rdata   (tbl_rdata),
    .bist_active (1'b0),
    .bist_start  (1'b0),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  logic [71:0] lines [DEPTH];
  logic [17:0] expected [$];
  int          errors = 0;
  int          outputs = 0;
  int          accesses = 0;
  longint      cycle = 0;
  longint      traffic_start = 0;
  bit          traffic_done = 1'b0;
  bit          access_done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inputs change a little after the edge, clear of the clock gate's enable
  task automatic next_cycle();
    @(posedge clk);
    #20;
  endtask

  // One table access through the port, checked for latency and read data
  task automatic table_access(input bit write, input bit select, input logic [7:0] address,
                              input logic [31:0] data, input bit check);
    longint started;
    next_cycle();
    tbl_start <= 1'b1;
    tbl_write <= write;
    tbl_select <= select;
    tbl_addr <= address;
    tbl_wdata <= data;
    started = cycle;
    next_cycle();
    tbl_start <= 1'b0;
    while (!tbl_done) begin
      next_cycle();
      if (cycle - started > ACCESS_LIMIT) begin
        $display("ERROR: table access to %0d:%02x took over %0d cycles", select, address, ACCESS_LIMIT);
        errors++;
        return;
      end
    end
    if (check && !write && tbl_rdata !== data) begin
      $display("ERROR: table read %0d:%02x gave %08x, expected %08x", select, address, tbl_rdata, data);
      errors++;
    end
    accesses++;
  endtask

  // Result stream
  task automatic drive_results();
    for (int index = 0; index < DEPTH; index++) begin
      logic [71:0] line;
      line = lines[index];
      if (line[71:68] == 4'd15 || $isunknown(line)) begin
        break;
      end
      if (line[71:68] == 4'd2) begin
        repeat (int'(line[67:60]) - 1) begin
          next_cycle();
          in_valid <= 1'b0;
        end
        next_cycle();
        in_valid <= 1'b1;
        in_sinr0 <= line[19:0];
        in_sinr1 <= line[39:20];
        in_tag.carrier <= line[59:58];
        in_tag.beta_index <= line[57:50];
        in_tag.curve <= line[49:48];
        in_tag.last <= line[47];
        in_tag.drop <= line[46];
      end
    end
    next_cycle();
    in_valid <= 1'b0;
    traffic_done = 1'b1;
  endtask

  // Accesses during traffic
  task automatic drive_accesses();
    for (int index = 0; index < DEPTH; index++) begin
      logic [71:0] line;
      line = lines[index];
      if (line[71:68] == 4'd15 || $isunknown(line)) begin
        break;
      end
      if (line[71:68] == 4'd3) begin
        while (cycle - traffic_start < longint'(line[67:52])) begin
          next_cycle();
        end
        table_access(line[50], line[40], line[39:32], line[31:0], 1'b1);
      end
    end
    access_done = 1'b1;
  endtask

  // Output check
  always @(posedge clk) begin
    if (rst_n && sym_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected output carrier %0d BLER %04x", sym_carrier, sym_bler);
        errors++;
      end else begin
        logic [17:0] want;
        want = expected.pop_front();
        if ({sym_carrier, sym_bler} !== want) begin
          $display("ERROR: output %0d: carrier %0d BLER %04x, expected carrier %0d BLER %04x",
                 outputs, sym_carrier, sym_bler, want[17:16], want[15:0]);
          errors++;
        end
      end
      outputs++;
    end
  end

  initial begin
    string path;
    int expect_count;
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no +case=FILE given");
    end
    $readmemh(path, lines);
    if ($isunknown(lines[0])) begin
      $fatal(1, "case file %s is empty or unreadable", path);
    end
    expect_count = 0;
    for (int index = 0; index < DEPTH; index++) begin
      if (lines[index][71:68] == 4'd15 || $isunknown(lines[index])) begin
        break;
      end
      if (lines[index][71:68] == 4'd4) begin
        expected.push_back(lines[index][17:0]);
        expect_count++;
      end
    end

    repeat (10) next_cycle();
    rst_n <= 1'b1;
    repeat (5) next_cycle();

    // Table contents
    for (int index = 0; index < DEPTH; index++) begin
      if (lines[index][71:68] != 4'd1) begin
        break;
      end
      table_access(1'b1, lines[index][40], lines[index][39:32], lines[index][31:0], 1'b0);
    end

    traffic_start = cycle;
    fork
      drive_results();
      drive_accesses();
    join
    repeat (100) @(posedge clk);

    if (outputs != expect_count) begin
      $display("ERROR: %0d outputs, expected %0d", outputs, expect_count);
      errors++;
    end
    if (expect_count == 0) begin
      $display("ERROR: case has no expected output");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", path, errors);
    end
    $display("PASS %s: %0d symbols, %0d table accesses", path, outputs, accesses);
    $finish;
  end

endmodule
