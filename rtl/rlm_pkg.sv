// Shared types of the radio link monitor

package rlm_pkg;

  localparam int CARRIERS = 3;

  // Symbol sizes at the 273-PRB limit
  localparam int RES_PER_PAIR = 24;
  localparam int MAX_RES = 3276;
  localparam int MAX_ENTRIES = 137;

  // Lane issue interval in clk cycles
  localparam int LANE_INTERVAL = 12;

  typedef struct packed {
    logic        enable;
    logic [8:0]  nprb;
    logic [7:0]  beta_index;
    logic [1:0]  curve;
    logic [3:0]  slow_shift;
    logic [3:0]  fast_shift;
    logic [15:0] q_out;
    logic [15:0] q_in;
    logic [15:0] period;
  } carrier_cfg_t;

  typedef struct packed {
    logic [1:0] carrier;
    logic [7:0] beta_index;
    logic [1:0] curve;
    logic       last;
    logic       drop;
  } re_tag_t;

endpackage
