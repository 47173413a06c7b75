// A clock monitor in every SRAM wrapper of the block

bind rlm_sram_256x64 gate_monitor u_gate_monitor (
  .clk(clk), .rst_n(rst_n), .macro_clk(u_ram.clk), .enable(bist_active ? bist_ce : ce), .scan_en(scan_en)
);

bind rlm_sram_256x128 gate_monitor u_gate_monitor (
  .clk(clk), .rst_n(rst_n), .macro_clk(u_ram.clk), .enable(bist_active ? bist_ce : ce), .scan_en(scan_en)
);

bind rlm_sram_256x32 gate_monitor u_gate_monitor (
  .clk(clk), .rst_n(rst_n), .macro_clk(u_ram.clk), .enable(bist_active ? bist_ce : ce), .scan_en(scan_en)
);
