// Reset synchronizer: edges counted from the pin, and the scan bypass

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n_out;
  logic rst_n_early;
  int errors = 0;

  rlm_reset_sync dut (.*);

  always #5 clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s at %0t", message, $time);
      errors++;
    end
  endtask

  // Edges from a pin change until each output follows it
  task automatic measure(input logic level, output int early_edges, output int out_edges);
    early_edges = -1;
    out_edges = -1;
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      @(posedge clk);
      #1;
      if (early_edges < 0 && rst_n_early == level) early_edges = edge_count;
      if (out_edges < 0 && rst_n_out == level) out_edges = edge_count;
    end
  endtask

  int early_edges;
  int out_edges;

  initial begin
    repeat (4) @(posedge clk);
    #1;
    check(rst_n_early == 1'b0 && rst_n_out == 1'b0, "held in reset");

    // Release and assertion, both synchronous, from several phases
    for (int phase = 1; phase < 10; phase += 4) begin
      #(phase) rst_n_in = 1'b1;
      check(rst_n_out == 1'b0, "release is not asynchronous");
      measure(1'b1, early_edges, out_edges);
      check(early_edges == 2 && out_edges == 3, $sformatf("release after %0d and %0d edges", early_edges, out_edges));
      #(phase) rst_n_in = 1'b0;
      check(rst_n_out == 1'b1, "assertion is not asynchronous");
      measure(1'b0, early_edges, out_edges);
      check(early_edges == 2 && out_edges == 3, $sformatf("assertion after %0d and %0d edges", early_edges, out_edges));
    end

    // Scan mode passes the pin straight through
    scan_mode = 1'b1;
    #1;
    check(rst_n_early == 1'b0 && rst_n_out == 1'b0, "scan bypass low");
    rst_n_in = 1'b1;
    #1;
    check(rst_n_early == 1'b1 && rst_n_out == 1'b1, "scan bypass high");

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
