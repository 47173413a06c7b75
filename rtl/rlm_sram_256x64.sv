// 256x64 macro with its BIST collar and its clock gate

module rlm_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_active,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        ram_ce;
  logic        ram_clk;
  logic [63:0] bist_wdata;

  rlm_mbist_collar #(
    .WIDTH(64)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .mem_ce     (bist_ce),
    .mem_we     (bist_we),
    .mem_addr   (bist_addr),
    .mem_wdata  (bist_wdata),
    .mem_rdata  (rdata),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  // The macro is clocked only in a cycle in which it is enabled: the kit's macro takes the same
  // energy at every clock edge, enabled or not. The gate's enable is the chip enable that the macro
  // sees, and scan_en clocks it in shift, as every other gate of the block.
  assign ram_ce = bist_active ? bist_ce : ce;

  rlm_clock_gate u_ram_gate (
    .clk        (clk),
    .enable     (ram_ce),
    .test_enable(scan_en),
    .gated_clk  (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk    (ram_clk),
    .ce_in  (ram_ce),
    .we_in  (bist_active ? bist_we : we),
    .addr_in(bist_active ? bist_addr : addr),
    .wd_in  (bist_active ? bist_wdata : wdata),
    .rd_out (rdata)
  );

endmodule
