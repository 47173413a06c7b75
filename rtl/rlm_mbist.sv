// Memory BIST controller for the 18 collars.
// A start request from the TAP (four-phase, tck to clk) raises bist_active,
// which holds the functional logic in reset and hands the macros to their
// collars, then pulses bist_start. When every collar is done the result is
// held for the TAP, bist_active falls and tables_blocked is set, because March
// C- leaves every macro cleared. A clk reset aborts a run and clears done.

module rlm_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_req,
  output logic        start_ack,
  output logic        bist_active,
  output logic        bist_starting,
  output logic        bist_start,
  input  logic [17:0] collar_done,
  input  logic [17:0] collar_fail,
  output logic        status_done,
  output logic        status_pass,
  output logic [17:0] status_fail_map,
  output logic [4:0]  status_first_fail,
  input  logic        cfg_apply,
  output logic        tables_blocked
);

  logic start_req_sync;
  logic active;
  logic all_done;
  logic [4:0] first_fail;

  rlm_sync u_start_req_sync (
    .clk(clk),
    .d  (start_req),
    .q  (start_req_sync)
  );

  // Start handshake
  // In reset the acknowledge follows the request, so a request that is still
  // high when reset ends is taken as already served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack <= start_req_sync;
    end else if (start_req_sync && !start_ack && !active) begin
      start_ack <= 1'b1;
    end else if (!start_req_sync) begin
      start_ack <= 1'b0;
    end
  end

  // A start is taken at the next edge. The port flops see this a cycle ahead,
  // so no stream beat is accepted at the edge where the functional logic
  // enters reset.
  assign bist_starting = start_req_sync && !start_ack && !active;

  // Run control
  // Collar done flags still hold the previous result in the cycle of the start
  // pulse, so they are not looked at until the pulse has passed.
  assign all_done = &collar_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      bist_start <= 1'b0;
      status_done <= 1'b0;
    end else if (bist_starting) begin
      active <= 1'b1;
      bist_start <= 1'b1;
      status_done <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (active && !bist_start && all_done) begin
        active <= 1'b0;
        status_done <= 1'b1;
      end
    end
  end

  // The SDC holds bist_active by case analysis on this buffer's output.
  BUFx2_ASAP7_75t_R u_bist_active_buf (
    .A(active),
    .Y(bist_active)
  );

  // Held status
  // These flops have no reset: they are the held data of the clk-to-tck status
  // crossing and change only in the cycle that done rises.
  always_comb begin
    first_fail = 5'd31;
    for (int index = 17; index >= 0; index--) begin
      if (collar_fail[index]) begin
        first_fail = 5'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active && !bist_start && all_done) begin
      status_pass <= ~|collar_fail;
      status_fail_map <= collar_fail;
      status_first_fail <= first_fail;
    end
  end

  // Table block
  // Reset sets the block as well, because a reset in mid-run leaves the tables
  // partly overwritten.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_blocked <= 1'b1;
    end else if (active && !bist_start && all_done) begin
      tables_blocked <= 1'b1;
    end else if (cfg_apply) begin
      tables_blocked <= 1'b0;
    end
  end

endmodule
