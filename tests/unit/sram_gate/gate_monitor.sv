// Clock of one SRAM macro against the enable that its wrapper should gate it with

module gate_monitor (
  input logic clk,
  input logic rst_n,
  input logic macro_clk,
  input logic enable,
  input logic scan_en
);

  string   path;
  realtime macro_rises [$];
  int      reset_edges = 0;

  int      edges_total = 0;
  int      cycles_total = 0;
  int      failures = 0;

  initial begin
    path = $sformatf("%m");
  end

  always @(posedge macro_clk) begin
    macro_rises.push_back($realtime);
  end

  task automatic report(input string check, input string detail);
    failures++;
    if (failures <= 5) begin
      $display("FAIL %s: %s: %s at %0.3f ns", check, path, detail, $realtime);
    end
  endtask

  // Each clk edge takes the enable and scan_en from before the edge, as the gate's latch does,
  // and is judged 1 ps later, once every event of its time step has run. The simulator missed
  // falling clk edges in the block's bench where a delayed bench process woke at the same time,
  // so the monitor waits on time and rising edges only.
  always @(posedge clk) begin
    realtime edge_time;
    bit      due;
    bit      scan_due;
    bit      held_reset;
    int      edges;

    edge_time = $realtime;
    scan_due = scan_en === 1'b1;
    due = (enable === 1'b1) || scan_due;
    held_reset = reset_edges >= 1;
    reset_edges = (rst_n === 1'b1) ? 0 : reset_edges + 1;
    #0.001;

    edges = 0;
    foreach (macro_rises[i]) begin
      if (macro_rises[i] == edge_time) begin
        edges++;
      end else begin
        report("gate_edge_misaligned", $sformatf("macro edge at %0.3f ns, not at a clk edge", macro_rises[i]));
      end
    end
    macro_rises.delete();
    cycles_total++;
    edges_total += edges;

    if (due && edges == 0) begin
      report("gate_edge_missing", "enable or scan_en high and no macro edge");
    end
    if (!due && edges != 0) begin
      report("gate_edge_extra", "enable and scan_en low and the macro clocked");
    end
    if (edges > 1) begin
      report("gate_edge_extra", $sformatf("%0d macro edges at one clk edge", edges));
    end

    // The enables are registers that the reset clears at its first edge
    if (held_reset && !scan_due && edges != 0) begin
      report("gate_clocked_in_reset", "macro clocked with the reset held since the last edge");
    end
  end

  final begin
    $display("MONITOR %s: %0d macro edges in %0d cycles, %0d failures", path, edges_total, cycles_total, failures);
  end

endmodule
