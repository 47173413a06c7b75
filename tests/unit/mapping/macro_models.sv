// Simulation models of the kit cells that the wrappers instantiate

`timescale 1ps / 1ps

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // The latch is open while CLK is low; a falling-edge flop gives the same gate in zero-delay
  // simulation and keeps the gated edge in the same scheduling step as CLK.
  always @(negedge CLK) begin
    enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The kit's own model ORs write data into the old word, so we use a plain one.
// Read data is only valid in the cycle after a read, as with the macro.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 32'hdead_beef;
    end
  end

endmodule
