// March C- on one macro: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0)
// up(r0), solid backgrounds, one operation a cycle (2,560 for 256 words).
// A start pulse clears the result and runs the six elements from the collar's
// own address counter. The macro's read data is registered on the cycle after
// each read and compared one cycle later, so a mismatch sets the sticky fail
// three cycles after its read. Done rises with the result of the last read.

module rlm_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_active,
  input  logic             bist_start,
  output logic             mem_ce,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [WIDTH-1:0] mem_wdata,
  input  logic [WIDTH-1:0] mem_rdata,
  output logic             done,
  output logic             fail
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic             collar_clk;
  logic             running;
  logic [2:0]       element;
  logic             second_op;
  logic [7:0]       address;
  logic             read_issued;
  logic             read_expected;
  logic             read_last;
  logic             check_valid;
  logic             check_expected;
  logic             check_last;
  logic [WIDTH-1:0] check_data;
  logic             busy;

  // Clock gate
  // The gate also opens in reset so that the synchronous clear reaches done
  // and fail while BIST is idle.
  assign busy = running | read_issued | check_valid;

  rlm_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (bist_active | busy | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (collar_clk)
  );

  // Operation decode
  logic op_write;
  logic write_value;
  logic read_value;
  logic down;
  logic two_ops;
  logic element_end;

  always_comb begin
    two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
    down = (element == 3'd3) || (element == 3'd4);
    op_write = (element == 3'd0) || second_op;
    write_value = (element == 3'd1) || (element == 3'd3);
    read_value = (element == 3'd2) || (element == 3'd4);
    element_end = (down ? (address == 8'd0) : (address == 8'hFF)) && (second_op || !two_ops);
  end

  assign mem_ce = running;
  assign mem_we = running & op_write;
  assign mem_addr = address;
  assign mem_wdata = {WIDTH{write_value}};

  // Sequencer
  always_ff @(posedge collar_clk) begin
    if (!rst_n || !bist_active) begin
      running <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (bist_start) begin
      running <= 1'b1;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (element_end) begin
          if (element == LAST_ELEMENT) begin
            running <= 1'b0;
          end
          element <= element + 3'd1;
        end

        // Down elements start at 255 and up elements at 0, so the address
        // stays put across the turns after elements 2 and 4.
        if (!(element_end && (element == 3'd2 || element == 3'd4))) begin
          address <= down ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // Read pipeline
  // The macro drives X on cycles without a read, so its output is only
  // registered on the cycle after a read.
  always_ff @(posedge collar_clk) begin
    if (!rst_n || !bist_active || bist_start) begin
      read_issued <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_issued <= running & ~op_write;
      check_valid <= read_issued;
    end
  end

  always_ff @(posedge collar_clk) begin
    read_expected <= read_value;
    read_last <= element_end && (element == LAST_ELEMENT);
    if (read_issued) begin
      check_data <= mem_rdata;
      check_expected <= read_expected;
      check_last <= read_last;
    end
  end

  // Result
  always_ff @(posedge collar_clk) begin
    if (!rst_n || bist_start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (check_valid) begin
      if (check_data != {WIDTH{check_expected}}) begin
        fail <= 1'b1;
      end
      if (check_last) begin
        done <= 1'b1;
      end
    end
  end

endmodule
