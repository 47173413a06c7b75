// Radio link monitor top level

module rlm
  import rlm_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         trst_n,

  input  logic [191:0] est_tdata,
  input  logic         est_tvalid,
  input  logic         est_tlast,
  input  logic [6:0]   est_tuser,
  output logic         est_tready,

  input  logic [63:0]  cov_tdata,
  input  logic         cov_tvalid,
  input  logic         cov_tlast,
  input  logic [6:0]   cov_tuser,
  output logic         cov_tready,

  output logic [31:0]  ind_data,
  output logic         ind_valid,
  input  logic         ind_ready,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,

  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  input  logic [15:0]  scan_in,
  input  logic         scan_en,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // Resets
  // BIST holds the functional clk logic in reset, and the port flops are
  // cleared one cycle ahead of it.
  logic scan_mode;
  logic bist_active;
  logic bist_starting;
  logic rst_sync_n;
  logic rst_early_n;
  logic func_rst_n;
  logic port_rst_n;
  logic ring_rst_sync_n;

  rlm_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (rst_sync_n),
    .rst_n_early(rst_early_n)
  );

  rlm_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n_in   (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (ring_rst_sync_n),
    .rst_n_early()
  );

  // The ring reset also reaches clk, where it holds off the register file's requests until the
  // ring domain has cleared them. At power-up they come from that domain's random state.
  logic ring_rst_clk_n;

  rlm_reset_sync u_ring_reset_clk_sync (
    .clk        (clk),
    .rst_n_in   (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (ring_rst_clk_n),
    .rst_n_early()
  );

  assign func_rst_n = rst_sync_n & ~bist_active;
  assign port_rst_n = rst_early_n & ~bist_active & ~bist_starting;

  // Estimate and covariance buffers
  logic         bist_start;
  logic [17:0]  collar_done;
  logic [17:0]  collar_fail;

  logic         est_look_valid;
  logic [4:0]   est_look_number;
  logic [1:0]   est_look_carrier;
  logic         est_look_advance;
  logic         est_head_valid;
  logic [10:0]  est_head_start;
  logic [11:0]  est_head_written;
  logic         est_head_closed;
  logic         est_head_overlong;
  logic         est_head_release;
  logic [10:0]  est_free_pointer;
  logic         est_read_valid;
  logic [9:0]   est_read_address;
  logic [191:0] est_read_data;

  rlm_est_buffer u_est_buffer (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .ram_rst_n    (rst_sync_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .est_tdata    (est_tdata),
    .est_tvalid   (est_tvalid),
    .est_tlast    (est_tlast),
    .est_tuser    (est_tuser),
    .est_tready   (est_tready),
    .look_valid   (est_look_valid),
    .look_number  (est_look_number),
    .look_carrier (est_look_carrier),
    .look_advance (est_look_advance),
    .head_valid   (est_head_valid),
    .head_start   (est_head_start),
    .head_written (est_head_written),
    .head_closed  (est_head_closed),
    .head_overlong(est_head_overlong),
    .head_release (est_head_release),
    .free_pointer (est_free_pointer),
    .read_valid   (est_read_valid),
    .read_address (est_read_address),
    .read_data    (est_read_data),
    .bist_active  (bist_active),
    .bist_start   (bist_start),
    .bist_done    (collar_done[11:0]),
    .bist_fail    (collar_fail[11:0])
  );

  logic         cov_look_valid;
  logic [4:0]   cov_look_number;
  logic [1:0]   cov_look_carrier;
  logic         cov_look_advance;
  logic         cov_head_valid;
  logic [8:0]   cov_head_first;
  logic [7:0]   cov_head_count;
  logic         cov_head_closed;
  logic         cov_head_overlong;
  logic         cov_head_partial;
  logic [8:0]   cov_head_factored;
  logic         cov_head_done;
  logic         cov_head_release;
  logic [8:0]   cov_free_pointer;
  logic         factor_read_valid;
  logic [7:0]   factor_read_index;
  logic [255:0] factor_data;

  rlm_cov_buffer u_cov_buffer (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .ram_rst_n        (rst_sync_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .cov_tdata        (cov_tdata),
    .cov_tvalid       (cov_tvalid),
    .cov_tlast        (cov_tlast),
    .cov_tuser        (cov_tuser),
    .cov_tready       (cov_tready),
    .look_valid       (cov_look_valid),
    .look_number      (cov_look_number),
    .look_carrier     (cov_look_carrier),
    .look_advance     (cov_look_advance),
    .head_valid       (cov_head_valid),
    .head_first       (cov_head_first),
    .head_count       (cov_head_count),
    .head_closed      (cov_head_closed),
    .head_overlong    (cov_head_overlong),
    .head_partial     (cov_head_partial),
    .head_factored    (cov_head_factored),
    .head_done        (cov_head_done),
    .head_release     (cov_head_release),
    .free_pointer     (cov_free_pointer),
    .factor_read_valid(factor_read_valid),
    .factor_read_index(factor_read_index),
    .factor_data      (factor_data),
    .bist_active      (bist_active),
    .bist_start       (bist_start),
    .bist_done        (collar_done[15:12]),
    .bist_fail        (collar_fail[15:12])
  );

  // Dispatcher and lanes
  carrier_cfg_t [CARRIERS-1:0] cfg;

  logic [LANES-1:0]       lane_in_valid;
  re_tag_t                lane_in_tag;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][19:0] lane_out_sinr0;
  logic [LANES-1:0][19:0] lane_out_sinr1;
  re_tag_t [LANES-1:0]    lane_out_tag;
  logic                   result_valid;
  logic [19:0]            result_sinr0;
  logic [19:0]            result_sinr1;
  re_tag_t                result_tag;
  logic [CARRIERS-1:0]    ev_framing_carrier;
  logic                   ev_length_fault;

  rlm_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .cfg              (cfg),
    .est_look_valid   (est_look_valid),
    .est_look_number  (est_look_number),
    .est_look_carrier (est_look_carrier),
    .est_look_advance (est_look_advance),
    .est_head_valid   (est_head_valid),
    .est_head_start   (est_head_start),
    .est_head_written (est_head_written),
    .est_head_closed  (est_head_closed),
    .est_head_overlong(est_head_overlong),
    .est_head_release (est_head_release),
    .est_free_pointer (est_free_pointer),
    .est_read_valid   (est_read_valid),
    .est_read_address (est_read_address),
    .cov_look_valid   (cov_look_valid),
    .cov_look_number  (cov_look_number),
    .cov_look_carrier (cov_look_carrier),
    .cov_look_advance (cov_look_advance),
    .cov_head_valid   (cov_head_valid),
    .cov_head_first   (cov_head_first),
    .cov_head_count   (cov_head_count),
    .cov_head_closed  (cov_head_closed),
    .cov_head_overlong(cov_head_overlong),
    .cov_head_partial (cov_head_partial),
    .cov_head_factored(cov_head_factored),
    .cov_head_done    (cov_head_done),
    .cov_head_release (cov_head_release),
    .cov_free_pointer (cov_free_pointer),
    .factor_read_valid(factor_read_valid),
    .factor_read_index(factor_read_index),
    .lane_in_valid    (lane_in_valid),
    .lane_in_tag      (lane_in_tag),
    .lane_out_valid   (lane_out_valid),
    .lane_out_sinr0   (lane_out_sinr0),
    .lane_out_sinr1   (lane_out_sinr1),
    .lane_out_tag     (lane_out_tag),
    .result_valid     (result_valid),
    .result_sinr0     (result_sinr0),
    .result_sinr1     (result_sinr1),
    .result_tag       (result_tag),
    .ev_framing_carrier(ev_framing_carrier),
    .ev_length_fault  (ev_length_fault)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rlm_sinr_lane u_lane (
      .clk      (clk),
      .rst_n    (func_rst_n),
      .scan_en  (scan_en),
      .in_valid (lane_in_valid[lane]),
      .in_h     (est_read_data),
      .in_w     (factor_data),
      .in_tag   (lane_in_tag),
      .out_valid(lane_out_valid[lane]),
      .out_sinr0(lane_out_sinr0[lane]),
      .out_sinr1(lane_out_sinr1[lane]),
      .out_tag  (lane_out_tag[lane])
    );
  end

  // Mapping and evaluation
  logic        sym_valid;
  logic [1:0]  sym_carrier;
  logic [15:0] sym_bler;
  logic        tbl_start;
  logic        tbl_write;
  logic        tbl_select;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_done;
  logic [31:0] tbl_rdata;
  logic        tables_blocked;
  logic [2:0]  ev_overflow_carrier;

  rlm_mapping u_mapping (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .collar_rst_n(rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (result_valid),
    .in_sinr0    (result_sinr0),
    .in_sinr1    (result_sinr1),
    .in_tag      (result_tag),
    .sym_valid   (sym_valid),
    .sym_carrier (sym_carrier),
    .sym_bler    (sym_bler),
    .tbl_start   (tbl_start),
    .tbl_write   (tbl_write),
    .tbl_select  (tbl_select),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_done    (tbl_done),
    .tbl_rdata   (tbl_rdata),
    .bist_active (bist_active),
    .bist_start  (bist_start),
    .bist_done   (collar_done[17:16]),
    .bist_fail   (collar_fail[17:16])
  );

  rlm_eval_filter u_eval_filter (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .rst_n_early   (port_rst_n),
    .sym_valid     (sym_valid),
    .sym_carrier   (sym_carrier),
    .sym_bler      (sym_bler),
    .cfg           (cfg),
    .tables_blocked(tables_blocked),
    .ind_data      (ind_data),
    .ind_valid     (ind_valid),
    .ind_ready     (ind_ready),
    .ev_overflow_carrier(ev_overflow_carrier)
  );

  // Register ring
  logic        reg_write;
  logic [15:0] reg_address;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;
  logic        cfg_apply;

  rlm_ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sof   (ring_in_sof),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof  (ring_out_sof),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  // The release's version, from the TAP's tie cells
  logic [3:0] version;

  rlm_regfile u_regfile (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_sync_n),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (func_rst_n),
    .ring_rst_clk_n(ring_rst_clk_n),
    .cfg           (cfg),
    .cfg_apply     (cfg_apply),
    .tbl_start     (tbl_start),
    .tbl_write     (tbl_write),
    .tbl_select    (tbl_select),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_done      (tbl_done),
    .tbl_rdata     (tbl_rdata),
    .ev_framing_carrier (ev_framing_carrier),
    .ev_overflow_carrier(ev_overflow_carrier),
    .ev_length_fault    (ev_length_fault),
    .tables_blocked(tables_blocked),
    .version       (version)
  );

  // Test access and memory BIST
  logic        bist_req;
  logic        bist_ack;
  logic        status_done;
  logic        status_pass;
  logic [17:0] status_fail_map;
  logic [4:0]  status_first_fail;

  rlm_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tap_tms),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .tdo_en           (tap_tdo_en),
    .bist_req         (bist_req),
    .bist_ack         (bist_ack),
    .bist_active      (bist_active),
    .status_done      (status_done),
    .status_pass      (status_pass),
    .status_fail_map  (status_fail_map),
    .status_first_fail(status_first_fail),
    .scan_mode        (scan_mode),
    .version          (version)
  );

  rlm_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .start_req        (bist_req),
    .start_ack        (bist_ack),
    .bist_active      (bist_active),
    .bist_starting    (bist_starting),
    .bist_start       (bist_start),
    .collar_done      (collar_done),
    .collar_fail      (collar_fail),
    .status_done      (status_done),
    .status_pass      (status_pass),
    .status_fail_map  (status_fail_map),
    .status_first_fail(status_first_fail),
    .cfg_apply        (cfg_apply),
    .tables_blocked   (tables_blocked)
  );

endmodule
