// Evaluation filter behind a reset that lasts at least 8 clk edges, as the interface's rule gives it

module rlm_eval_filter_held_reset
  import rlm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_n_early,
  input  logic               sym_valid,
  input  logic [1:0]         sym_carrier,
  input  logic [15:0]        sym_bler,
  input  carrier_cfg_t [2:0] cfg,
  input  logic               tables_blocked,
  output logic [31:0]        ind_data,
  output logic               ind_valid,
  input  logic               ind_ready,
  output logic [2:0]         ev_overflow_carrier
);

  // A pulse shorter than 8 edges is stretched to 8, so that the unit sees every reset as the rule allows
  logic [3:0] low_run;
  logic       unit_rst_n;

  assign unit_rst_n = rst_n && (low_run == 4'd0 || low_run >= 4'd8);

  always_ff @(posedge clk) begin
    if (unit_rst_n) begin
      low_run <= 4'd0;
    end else if (low_run < 4'd8) begin
      low_run <= low_run + 4'd1;
    end else begin
      low_run <= 4'd8;
    end
  end

  rlm_eval_filter u_filter (
    .clk                (clk),
    .rst_n              (unit_rst_n),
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

endmodule
