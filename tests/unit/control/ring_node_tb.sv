// Ring node: pass-through, read reply, write, cut frames and resets at every word

module ring_node_tb;

  localparam logic [7:0] NODE = 8'h10;

  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [15:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic [15:0] out_data;
  logic out_valid;
  logic out_sof;
  logic reg_write;
  logic [15:0] reg_address;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  int errors = 0;
  int cycle = 0;

  // Expected output by edge number, and expected register writes in order
  logic [17:0] expected [int];
  logic [31:0] expected_writes [$];

  rlm_ring_node #(.NODE_ID(NODE)) dut (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_data(in_data), .ring_in_valid(in_valid), .ring_in_sof(in_sof),
    .ring_out_data(out_data), .ring_out_valid(out_valid), .ring_out_sof(out_sof),
    .reg_write(reg_write), .reg_address(reg_address), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata)
  );

  always #5 ring_clk = ~ring_clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s (edge %0d)", message, cycle);
      errors++;
    end
  endtask

  // Register model
  function automatic logic [15:0] register_value(input logic [15:0] address);
    return address ^ 16'h5A5A;
  endfunction

  assign reg_rdata = register_value(reg_address);

  // Monitor
  always @(posedge ring_clk) begin
    logic [17:0] want;
    want = expected.exists(cycle) ? expected[cycle] : 18'h0;
    if (want[17]) begin
      check(out_valid === 1'b1 && out_sof === want[16] && out_data === want[15:0],
            $sformatf("output word: want sof %b data %h, got valid %b sof %b data %h", want[16], want[15:0], out_valid, out_sof, out_data));
    end else begin
      check(out_valid === 1'b0, "no output word expected");
    end
    if (reg_write === 1'b1) begin
      if (expected_writes.size() == 0) begin
        check(1'b0, $sformatf("unexpected write %h <= %h", reg_address, reg_wdata));
      end else begin
        logic [31:0] write;
        write = expected_writes.pop_front();
        check({reg_address, reg_wdata} == write, $sformatf("write %h <= %h, wanted %h <= %h", reg_address, reg_wdata, write[31:16], write[15:0]));
      end
    end
    cycle <= cycle + 1;
  end

  // One input cycle; forward says whether the word must come out two cycles later
  task automatic drive(input bit valid, input bit sof, input logic [15:0] data, input bit forward, input bit replace);
    in_valid = valid;
    in_sof = sof;
    in_data = data;
    if (valid && forward) begin
      expected[cycle + 2] = {1'b1, sof, replace ? 16'h0 : data};
    end
    @(posedge ring_clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 16'h0, 1'b0, 1'b0);
  endtask

  function automatic logic [15:0] header(input logic [3:0] op, input logic [7:0] node);
    return {op, 4'h0, node};
  endfunction

  // A three-word frame; gap adds idle cycles between its words
  task automatic frame(input logic [3:0] op, input logic [7:0] node, input logic [15:0] address, input logic [15:0] data, input int gap);
    bit mine;
    mine = (node == NODE);
    drive(1'b1, 1'b1, header(op, node), 1'b1, 1'b0);
    idle(gap);
    drive(1'b1, 1'b0, address, 1'b1, 1'b0);
    idle(gap);
    if (mine && op == 4'd2) begin
      expected[cycle + 2] = {2'b10, register_value(address)};
      drive(1'b1, 1'b0, data, 1'b0, 1'b0);
    end else begin
      if (mine && op == 4'd1) begin
        expected_writes.push_back({address, data});
      end
      drive(1'b1, 1'b0, data, 1'b1, 1'b0);
    end
  endtask

  task automatic reset_for(input int cycles);
    ring_rst_n = 1'b0;
    idle(cycles);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    #1;
    idle(3);
    ring_rst_n = 1'b1;

    // Words before the first sof are dropped
    drive(1'b1, 1'b0, 16'h1234, 1'b0, 1'b0);
    drive(1'b1, 1'b0, 16'h0101, 1'b0, 1'b0);

    // Read, write, other node, other operation
    frame(4'd2, NODE, 16'h0102, 16'hFFFF, 0);
    frame(4'd1, NODE, 16'h0105, 16'hBEEF, 0);
    frame(4'd1, 8'h11, 16'h0105, 16'hDEAD, 0);
    frame(4'd2, 8'h20, 16'h0002, 16'h0000, 0);
    frame(4'd3, NODE, 16'h0003, 16'h7777, 0);
    frame(4'd2, NODE, 16'h0000, 16'h0000, 2);
    frame(4'd1, NODE, 16'h0110, 16'h00AA, 1);
    idle(2);

    // Frames cut short by a sof after the header and after the address
    drive(1'b1, 1'b1, header(4'd1, NODE), 1'b1, 1'b0);
    frame(4'd1, NODE, 16'h0004, 16'h0044, 0);
    drive(1'b1, 1'b1, header(4'd2, NODE), 1'b1, 1'b0);
    drive(1'b1, 1'b0, 16'h0006, 1'b1, 1'b0);
    frame(4'd2, NODE, 16'h0007, 16'h0000, 0);

    // Words after the third are forwarded and ignored
    frame(4'd1, NODE, 16'h0008, 16'h0088, 0);
    drive(1'b1, 1'b0, 16'h0009, 1'b1, 1'b0);
    drive(1'b1, 1'b0, 16'h0099, 1'b1, 1'b0);
    drive(1'b1, 1'b0, 16'h00AA, 1'b1, 1'b0);
    frame(4'd1, NODE, 16'h000A, 16'h00AB, 0);

    // Reset inside a frame at every word position, for one and eight cycles.
    // The word in the input register when reset asserts is lost, the rest of
    // the frame is ignored, and a frame sent in the first cycle after reset
    // decodes.
    idle(2);
    for (int length = 1; length <= 8; length += 7) begin
      for (int position = 0; position < 4; position++) begin
        logic [15:0] words [3];
        words = '{header(4'd1, NODE), 16'h0030 + 16'(position), 16'h0C00 + 16'(position)};
        for (int index = 0; index < position; index++) begin
          drive(1'b1, index == 0, words[index], index < position - 1, 1'b0);
        end
        reset_for(length);
        for (int index = position; index < 3; index++) begin
          drive(1'b1, index == 0, words[index], position == 0, 1'b0);
        end
        if (position == 0) begin
          expected_writes.push_back({words[1], words[2]});
        end
        frame(4'd2, NODE, 16'h0040 + 16'(position), 16'h0000, 0);
        idle(2);
      end
    end

    // Reset in a gap, then words without sof, then a frame in the first cycle
    drive(1'b1, 1'b1, header(4'd2, NODE), 1'b1, 1'b0);
    idle(2);
    reset_for(2);
    drive(1'b1, 1'b0, 16'h0050, 1'b0, 1'b0);
    drive(1'b1, 1'b0, 16'h0051, 1'b0, 1'b0);
    frame(4'd1, NODE, 16'h0052, 16'h0053, 0);
    idle(4);

    check(expected_writes.size() == 0, $sformatf("%0d writes missing", expected_writes.size()));
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
