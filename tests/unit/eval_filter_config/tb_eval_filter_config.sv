// Replays a trace of BLERs and configuration loads into the evaluation filter and logs its outputs

`timescale 1ps / 1ps

module tb_eval_filter_config;
  import rlm_pkg::*;

  localparam int SETS = 1 << 14;
  localparam int DEPTH = 1 << 17;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               rst_n_early = 1'b0;
  logic               sym_valid = 1'b0;
  logic [1:0]         sym_carrier = '0;
  logic [15:0]        sym_bler = '0;
  carrier_cfg_t [2:0] cfg;
  logic               tables_blocked = 1'b0;
  logic [31:0]        ind_data;
  logic               ind_valid;
  logic               ind_ready = 1'b0;
  logic [2:0]         ev_overflow_carrier;

  always #313 clk = ~clk;

  rlm_eval_filter dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_n_early        (rst_n_early),
    .sym_valid          (sym_valid),
    .sym_carrier        (sym_carrier),
    .sym_bler           (sym_bler),
    .cfg                (cfg),
    .tables_blocked     (tables_blocked),
    .ind_data           (ind_data),
    .ind_valid          (ind_valid),
    .ind_ready          (ind_ready),
    .ev_overflow_carrier(ev_overflow_carrier)
  );

  logic [227:0] sets [SETS];
  logic [39:0]  lines [DEPTH];
  int           cycle = -1;
  int           log;

  // Handshakes and overflow pulses, sampled mid-cycle
  always @(negedge clk) begin
    if (cycle >= 0) begin
      if (ind_valid && ind_ready) begin
        $fdisplay(log, "word %0d %08h", cycle, ind_data);
      end
      if (ev_overflow_carrier != 3'b000) begin
        $fdisplay(log, "overflow %0d %03b", cycle, ev_overflow_carrier);
      end
      if (!rst_n && ind_valid) begin
        $fdisplay(log, "error %0d ind_valid high in reset", cycle);
      end
    end
  end

  initial begin
    string set_path;
    string trace_path;
    string log_path;
    int    cycles;

    if (!$value$plusargs("sets=%s", set_path) || !$value$plusargs("trace=%s", trace_path)
        || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "give +sets=FILE +trace=FILE +log=FILE");
    end
    $readmemh(set_path, sets);
    $readmemh(trace_path, lines);
    cycles = int'(lines[0][31:0]);
    if ($isunknown(sets[0]) || $isunknown(lines[0]) || cycles < 1 || cycles >= DEPTH
        || $isunknown(lines[cycles])) begin
      $fatal(1, "trace %s or its sets %s are empty, short or unreadable", trace_path, set_path);
    end
    log = $fopen(log_path, "w");
    if (log == 0) begin
      $fatal(1, "can't write %s", log_path);
    end
    cfg = sets[0];

    // Line bits: [0] sym_valid, [2:1] carrier, [18:3] BLER, [19] tables_blocked, [20] ind_ready,
    // [21] rst_n low, [22] rst_n_early low, [23] load set [37:24] into cfg
    for (int index = 0; index < cycles; index++) begin
      logic [39:0] line;
      line = lines[1 + index];
      sym_valid <= line[0];
      sym_carrier <= line[2:1];
      sym_bler <= line[18:3];
      tables_blocked <= line[19];
      ind_ready <= line[20];
      rst_n <= !line[21];
      rst_n_early <= !line[22];
      if (line[23]) begin
        cfg <= sets[line[37:24]];
      end
      cycle = index;
      @(posedge clk);
      #20;
    end

    $fdisplay(log, "end %0d", cycles);
    $fclose(log);
    $finish;
  end

endmodule
