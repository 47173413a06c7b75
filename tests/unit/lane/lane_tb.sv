// Unit test of rlm_sinr_lane against vectors from the bit-exact model

module lane_tb;
  import rlm_pkg::*;

  localparam int LATENCY = 29;
  localparam int INTERVAL = 12;

  typedef struct {
    logic [191:0] h;
    logic [255:0] w;
    logic [13:0]  tag;
    logic [19:0]  sinr0;
    logic [19:0]  sinr1;
  } vector_t;

  typedef struct {
    int          index;
    longint      issued;
  } pending_t;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          in_valid = 1'b0;
  logic [191:0]  in_h = '0;
  logic [255:0]  in_w = '0;
  re_tag_t       in_tag = '0;
  logic          out_valid;
  logic [19:0]   out_sinr0;
  logic [19:0]   out_sinr1;
  re_tag_t       out_tag;

  vector_t  vectors [$];
  pending_t expected [$];
  longint   cycle = 0;
  int       checked = 0;
  int       errors = 0;
  bit       expect_none = 1'b0;

  rlm_sinr_lane dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_h     (in_h),
    .in_w     (in_w),
    .in_tag   (in_tag),
    .out_valid(out_valid),
    .out_sinr0(out_sinr0),
    .out_sinr1(out_sinr1),
    .out_tag  (out_tag)
  );

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Result check
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expect_none || expected.size() == 0) begin
        $display("FAIL cycle %0d: unexpected result", cycle);
        errors++;
      end else begin
        pending_t want;
        vector_t  vector;
        want = expected.pop_front();
        vector = vectors[want.index];
        if (cycle - want.issued != LATENCY) begin
          $display("FAIL vector %0d: latency %0d", want.index, cycle - want.issued);
          errors++;
        end
        if (out_sinr0 !== vector.sinr0 || out_sinr1 !== vector.sinr1 || out_tag !== vector.tag) begin
          if (errors < 20) begin
            $display("FAIL vector %0d: got %05h %05h tag %04h, want %05h %05h tag %04h",
                     want.index, out_sinr0, out_sinr1, out_tag, vector.sinr0, vector.sinr1, vector.tag);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  // Inputs change on the falling edge. The simulator clocks the gated flops after the
  // testbench's own updates at a rising edge, so driving there would be a race.
  // Operands outside the valid cycle are noise, so a result can only come from its own RE.
  task automatic idle_cycle();
    @(negedge clk);
    in_valid = 1'b0;
    in_h = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_w = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    in_tag = re_tag_t'($urandom);
  endtask

  task automatic issue(int index, int gap);
    @(negedge clk);
    in_valid = 1'b1;
    in_h = vectors[index].h;
    in_w = vectors[index].w;
    in_tag = re_tag_t'(vectors[index].tag);
    @(posedge clk);
    expected.push_back('{index: index, issued: cycle});
    for (int k = 1; k < gap; k++) begin
      idle_cycle();
    end
  endtask

  task automatic drain();
    for (int k = 0; k < LATENCY + 2; k++) begin
      idle_cycle();
    end
  endtask

  initial begin
    string   path;
    string   line;
    int      file;
    vector_t vector;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL: cannot open %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 10 || line.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h", vector.h, vector.w, vector.tag, vector.sinr0, vector.sinr1) != 5) begin
        $fatal(1, "FAIL: bad line %s", line);
      end
      vectors.push_back(vector);
    end
    $fclose(file);
    $display("%0d vectors read", vectors.size());

    repeat (8) idle_cycle();
    rst_n = 1'b1;
    repeat (4) idle_cycle();

    // Every vector back to back at the issue interval
    for (int n = 0; n < vectors.size(); n++) begin
      issue(n, INTERVAL);
    end
    drain();

    // The first 200 again with random gaps
    for (int n = 0; n < 200; n++) begin
      issue(n, INTERVAL + $urandom_range(0, 9));
    end
    drain();

    // Reset in mid-traffic drops the REs in flight
    issue(0, INTERVAL);
    issue(1, INTERVAL);
    issue(2, 1);
    @(negedge clk);
    rst_n = 1'b0;
    expect_none = 1'b1;
    expected.delete();
    repeat (3) idle_cycle();
    rst_n = 1'b1;
    drain();
    expect_none = 1'b0;

    // An RE in the first cycle after reset
    for (int n = 0; n < 20; n++) begin
      issue(n, INTERVAL);
    end
    drain();

    if (expected.size() != 0) begin
      $display("FAIL: %0d results missing", expected.size());
      errors++;
    end
    $display("%0d results checked, %0d errors", checked, errors);
    if (errors == 0 && checked == vectors.size() + 220) begin
      $display("TEST PASS");
    end else begin
      $fatal(1, "TEST FAIL");
    end
    $finish;
  end

endmodule
