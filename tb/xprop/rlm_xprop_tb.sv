`timescale 1ns/1ps

// Four-state check that no control output is unknown once the resets have acted
module rlm_xprop_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  logic [191:0] est_tdata = '0;
  logic         est_tvalid = 1'b0;
  logic         est_tlast = 1'b0;
  logic [6:0]   est_tuser = '0;
  logic         est_tready;
  logic [63:0]  cov_tdata = '0;
  logic         cov_tvalid = 1'b0;
  logic         cov_tlast = 1'b0;
  logic [6:0]   cov_tuser = '0;
  logic         cov_tready;
  logic [31:0]  ind_data;
  logic         ind_valid;
  logic         ind_ready = 1'b1;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;

  rlm dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .trst_n        (trst_n),
    .est_tdata     (est_tdata),
    .est_tvalid    (est_tvalid),
    .est_tlast     (est_tlast),
    .est_tuser     (est_tuser),
    .est_tready    (est_tready),
    .cov_tdata     (cov_tdata),
    .cov_tvalid    (cov_tvalid),
    .cov_tlast     (cov_tlast),
    .cov_tuser     (cov_tuser),
    .cov_tready    (cov_tready),
    .ind_data      (ind_data),
    .ind_valid     (ind_valid),
    .ind_ready     (ind_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sof   (ring_in_sof),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof  (ring_out_sof),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .scan_out      (scan_out)
  );

  always #0.339 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;
  always #20.0 tck = ~tck;

  int errors = 0;

  task automatic check_outputs(input string when);
    logic [5:0] controls;
    controls = {est_tready, cov_tready, ind_valid, ring_out_valid, ring_out_sof, tap_tdo_en};
    if ($isunknown(controls)) begin
      errors++;
      $error("%s: est_tready %b cov_tready %b ind_valid %b ring_out_valid %b ring_out_sof %b tap_tdo_en %b",
             when, est_tready, cov_tready, ind_valid, ring_out_valid, ring_out_sof, tap_tdo_en);
    end
  endtask

  // +no_reset leaves the resets high, to see the check fail
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      trst_n = 1'b1;
    end

    // each reset at its minimum length, in its own clock
    fork
      begin
        repeat (8)
          @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (8)
          @(posedge ring_clk);
        #1.0 ring_rst_n = 1'b1;
      end
      begin
        @(posedge tck);
        #1.0 trst_n = 1'b1;
      end
    join

    // outputs are judged once the synchronizers have passed the release
    repeat (4)
      @(posedge ring_clk);
    check_outputs("after the resets");
    repeat (200) begin
      @(negedge clk);
      check_outputs("while idle");
    end
    repeat (3) begin
      @(posedge tck);
      check_outputs("with tck running");
    end

    if (errors == 0)
      $display("no control output unknown after reset");
    $finish;
  end

endmodule
