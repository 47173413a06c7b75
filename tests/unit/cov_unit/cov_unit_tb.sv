// Unit test of rlm_cov_unit against vectors from the bit-exact model

module cov_unit_tb;

  localparam int MAX_INTERVAL = 64;
  localparam int BACK_TO_BACK = 64;
  localparam int WATCHDOG = 2000;

  typedef struct {
    logic [255:0] raw;
    logic [255:0] w;
  } vector_t;

  typedef struct {
    int         number;
    logic [7:0] index;
  } pending_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_entry = '0;
  logic [7:0]   in_index = '0;
  logic         out_valid;
  logic [255:0] out_w;
  logic [7:0]   out_index;

  vector_t  vectors [$];
  pending_t expected [$];
  longint   cycle = 0;
  longint   last_accept = -1;
  longint   last_output = 0;
  int       worst_interval = 0;
  bit       measure_interval = 1'b0;
  int       checked = 0;
  int       errors = 0;

  rlm_cov_unit dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_entry (in_entry),
    .in_index (in_index),
    .out_valid(out_valid),
    .out_w    (out_w),
    .out_index(out_index)
  );

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - last_output > WATCHDOG) begin
      $display("FAIL watchdog: no result for %0d cycles", WATCHDOG);
      $finish;
    end
  end

  // Result check, sampled mid-cycle
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      last_output <= cycle;
      if (expected.size() == 0) begin
        $display("FAIL cycle %0d: unexpected result", cycle);
        errors++;
      end else begin
        pending_t want;
        want = expected.pop_front();
        if (out_w !== vectors[want.number].w || out_index !== want.index) begin
          if (errors < 20) begin
            $display("FAIL vector %0d index %0d: got %064h index %0d", want.number, want.index, out_w, out_index);
            $display("FAIL                 want %064h", vectors[want.number].w);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  // Inputs change at the falling edge, so the unit samples them half a cycle later
  task automatic idle_cycle();
    @(negedge clk);
    in_valid = 1'b0;
    in_entry = {8{$urandom}};
    in_index = 8'($urandom);
  endtask

  task automatic issue(int number);
    @(negedge clk);
    in_valid = 1'b1;
    in_entry = vectors[number].raw;
    in_index = 8'(number);
    while (!in_ready) begin
      @(negedge clk);
    end
    if (measure_interval && last_accept >= 0 && cycle - last_accept > worst_interval) begin
      worst_interval = int'(cycle - last_accept);
    end
    last_accept = cycle;
    expected.push_back('{number: number, index: 8'(number)});
  endtask

  task automatic drain();
    while (expected.size() != 0) begin
      idle_cycle();
    end
    idle_cycle();
  endtask

  initial begin
    string   path;
    string   line;
    int      file;
    int      found;
    vector_t vector;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL no +vectors file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[0] != "#") begin
        found = $sscanf(line, "%h %h", vector.raw, vector.w);
        if (found == 2) begin
          vectors.push_back(vector);
        end
      end
    end
    $fclose(file);
    if (vectors.size() < BACK_TO_BACK + 100) begin
      $display("FAIL only %0d vectors in %s", vectors.size(), path);
      $finish;
    end

    // Reset
    repeat (8) idle_cycle();
    rst_n = 1'b1;
    repeat (3) idle_cycle();

    // Back to back, source always valid
    measure_interval = 1'b1;
    for (int n = 0; n < BACK_TO_BACK; n++) begin
      issue(n);
    end
    measure_interval = 1'b0;
    drain();

    // Random gaps, noise on the bus while idle
    for (int n = BACK_TO_BACK; n < vectors.size(); n++) begin
      repeat ($urandom_range(0, 4)) idle_cycle();
      issue(n);
    end
    drain();

    // Reset in the middle of an entry drops it, and the next entry is whole
    issue(5);
    repeat (30) idle_cycle();
    rst_n = 1'b0;
    void'(expected.pop_back());
    repeat (8) idle_cycle();
    rst_n = 1'b1;
    idle_cycle();
    for (int n = 6; n < 10; n++) begin
      issue(n);
    end
    drain();

    $display("%0d entries checked, %0d errors, worst interval %0d cycles", checked, errors, worst_interval);
    if (worst_interval > MAX_INTERVAL || worst_interval == 0) begin
      $display("FAIL interval %0d cycles, limit %0d", worst_interval, MAX_INTERVAL);
      errors++;
    end
    if (errors == 0 && checked == vectors.size() + 4) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
