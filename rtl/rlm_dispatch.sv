// Dispatcher. It pairs the oldest unpaired symbol of each stream by symbol
// number and queues one action per pair or dropped symbol. A pair with lane
// work sends RE k to lane k mod LANES in that lane's read slot of a 12-cycle
// frame, together with the factor of PRB pair floor(k/24) and the pair's tag.
// Every other action frees its symbols without lane work. Lane results come
// back in RE order and are merged here into one stream for the mapping unit.

module rlm_dispatch
  import rlm_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  carrier_cfg_t [CARRIERS-1:0] cfg,

  input  logic                        est_look_valid,
  input  logic [4:0]                  est_look_number,
  input  logic [1:0]                  est_look_carrier,
  output logic                        est_look_advance,
  input  logic                        est_head_valid,
  input  logic [10:0]                 est_head_start,
  input  logic [11:0]                 est_head_written,
  input  logic                        est_head_closed,
  input  logic                        est_head_overlong,
  output logic                        est_head_release,
  output logic [10:0]                 est_free_pointer,
  output logic                        est_read_valid,
  output logic [9:0]                  est_read_address,

  input  logic                        cov_look_valid,
  input  logic [4:0]                  cov_look_number,
  input  logic [1:0]                  cov_look_carrier,
  output logic                        cov_look_advance,
  input  logic                        cov_head_valid,
  input  logic [8:0]                  cov_head_first,
  input  logic [7:0]                  cov_head_count,
  input  logic                        cov_head_closed,
  input  logic                        cov_head_overlong,
  input  logic                        cov_head_partial,
  input  logic [8:0]                  cov_head_factored,
  input  logic                        cov_head_done,
  output logic                        cov_head_release,
  output logic [8:0]                  cov_free_pointer,
  output logic                        factor_read_valid,
  output logic [7:0]                  factor_read_index,

  output logic [LANES-1:0]            lane_in_valid,
  output re_tag_t                     lane_in_tag,
  input  logic [LANES-1:0]            lane_out_valid,
  input  logic [LANES-1:0][19:0]      lane_out_sinr0,
  input  logic [LANES-1:0][19:0]      lane_out_sinr1,
  input  re_tag_t [LANES-1:0]         lane_out_tag,

  output logic                        result_valid,
  output logic [19:0]                 result_sinr0,
  output logic [19:0]                 result_sinr1,
  output re_tag_t                     result_tag,

  output logic [CARRIERS-1:0]         ev_framing_carrier,
  output logic                        ev_length_fault
);

  localparam int SPACING = LANE_INTERVAL / LANES;

  // Read slots
  // Lane j owns cycle j * SPACING of every frame.
  logic [3:0] slot_phase;
  logic [1:0] slot_lane;
  logic       slot_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= '0;
      slot_lane <= '0;
    end else if (slot_phase == 4'(SPACING - 1)) begin
      slot_phase <= '0;
      slot_lane <= (slot_lane == 2'(LANES - 1)) ? 2'd0 : slot_lane + 2'd1;
    end else begin
      slot_phase <= slot_phase + 4'd1;
    end
  end

  assign slot_open = slot_phase == 4'd0;

  // Actions
  // One action is in progress in the front slot and one more can wait in the
  // next slot, so the next pair is formed while the lanes work on this one.
  logic        action_pop;
  logic        next_valid;
  logic        next_est;
  logic        next_cov;
  logic        next_work;
  re_tag_t     next_tag;
  logic [8:0]  next_nprb;
  logic        front_valid;
  logic        front_est;
  logic        front_cov;
  logic        front_work;
  re_tag_t     front_tag;
  logic [12:0] front_res;
  logic        front_load;

  // Pairing
  // The 5-bit difference of the symbol numbers, read as signed, says which
  // symbol is older. Only the older one is dropped, and the newer one is
  // compared again with the next symbol of the other stream.
  logic [4:0]   number_difference;
  logic         numbers_equal;
  logic         est_older;
  logic         carriers_differ;
  carrier_cfg_t pair_cfg;
  logic         pair_push;
  logic         pair_framing;

  assign number_difference = est_look_number - cov_look_number;
  assign numbers_equal = number_difference == 5'd0;
  assign est_older = number_difference[4];
  assign carriers_differ = est_look_carrier != cov_look_carrier;

  // Carrier 3 has no configuration and reads as disabled.
  always_comb begin
    pair_cfg = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (est_look_carrier == 2'(carrier)) begin
        pair_cfg = cfg[carrier];
      end
    end
  end

  assign pair_push = est_look_valid & cov_look_valid & ~next_valid;
  assign pair_framing = pair_push & (~numbers_equal | carriers_differ);
  assign est_look_advance = pair_push & (numbers_equal | est_older);
  assign cov_look_advance = pair_push & (numbers_equal | ~est_older);

  assign front_load = action_pop | ~front_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      front_valid <= 1'b0;
    end else begin
      next_valid <= pair_push | (next_valid & ~front_load);
      if (front_load) begin
        front_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_push) begin
      next_est <= numbers_equal | est_older;
      next_cov <= numbers_equal | ~est_older;
      next_work <= numbers_equal & ~carriers_differ & pair_cfg.enable;
      next_tag.carrier <= est_look_carrier;
      next_tag.beta_index <= pair_cfg.beta_index;
      next_tag.curve <= pair_cfg.curve;
      next_tag.last <= 1'b0;
      next_tag.drop <= 1'b0;
      next_nprb <= pair_cfg.nprb;
    end
    if (front_load) begin
      front_est <= next_est;
      front_cov <= next_cov;
      front_work <= next_work;
      front_tag <= next_tag;
      front_res <= {next_nprb, 3'd0} + {1'b0, next_nprb, 2'd0};
    end
  end

  // RE issue
  // RE k goes out only once RE k+1 has been written or the symbol is closed,
  // so the last RE is always known to be last when it leaves. Its drop flag
  // needs the covariance symbol closed as well. Readiness is worked out a
  // cycle ahead from the registered head views, so the issue itself is only
  // a slot compare. A change of state, and the stale views in the cycle
  // after it, keep readiness low for two cycles, which still fits between
  // slots three cycles apart.
  logic        est_done;
  logic        cov_done;
  logic        settle;
  logic [11:0] re_index;
  logic [1:0]  re_lane;
  logic [4:0]  pair_re;
  logic [7:0]  pair_index;

  logic [11:0] re_next;
  logic        is_last;
  logic        est_ready;
  logic        new_pair;
  logic        factor_ready;
  logic        cov_short;
  logic        last_drop;
  logic        ready;
  logic        ready_last;
  logic        ready_drop;
  logic        ready_factor;
  logic        issue;
  logic        issue_factor;
  logic        changing;
  re_tag_t     issue_tag;

  assign re_next = re_index + 12'd1;
  assign is_last = est_head_closed & (est_head_written == re_next);
  assign est_ready = est_head_valid & ((est_head_written > re_next) | is_last);
  assign new_pair = pair_re == 5'd0;
  assign factor_ready = (pair_index < cov_head_count) & ({1'b0, pair_index} < cov_head_factored);
  assign cov_short = cov_head_closed & (pair_index >= cov_head_count);

  // A covariance symbol that ran out of entries leaves the last factor in
  // place, and the count check below drops the pair.
  assign last_drop = est_head_overlong | cov_head_overlong | cov_head_partial
                   | (cov_head_count != pair_index + 8'd1)
                   | ({1'b0, est_head_written} != front_res);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= front_valid & front_work & ~est_done & cov_head_valid & est_ready
             & (~new_pair | factor_ready | cov_short)
             & (~is_last | cov_head_closed)
             & ~settle & ~changing;
    end
  end

  always_ff @(posedge clk) begin
    ready_last <= is_last;
    ready_drop <= is_last & last_drop;
    ready_factor <= new_pair & factor_ready;
  end

  assign issue = ready & slot_open & (slot_lane == re_lane);
  assign issue_factor = issue & ready_factor;

  always_comb begin
    issue_tag = front_tag;
    issue_tag.last = ready_last;
    issue_tag.drop = ready_drop;
  end

  // Symbol completion
  // A dropped estimate symbol is freed as fast as it is written. Covariance
  // entries are freed only once factored, so the unit never reads an entry
  // that the writer has replaced. A pair's covariance symbol may be freed
  // with its last RE: the factor read that may go with that RE lands long
  // before the unit can write a new factor at the same index.
  logic est_finish;
  logic cov_finish;
  logic est_skip;

  assign est_skip = front_valid & front_est & ~front_work & ~est_done & ~settle & est_head_valid;
  assign est_finish = front_work ? (issue & ready_last) : (est_skip & est_head_closed);
  assign cov_finish = front_valid & front_cov & ~cov_done & ~settle & cov_head_valid & cov_head_done
                    & (~front_work | est_done | (issue & ready_last));
  assign action_pop = front_valid
                    & (~front_est | est_done | est_finish)
                    & (~front_cov | cov_done | cov_finish);
  assign changing = issue | action_pop | est_finish | cov_finish;

  assign est_head_release = est_finish;
  assign cov_head_release = cov_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 1'b1;
      est_done <= 1'b0;
      cov_done <= 1'b0;
      re_index <= '0;
      re_lane <= '0;
      pair_re <= '0;
      pair_index <= '0;
    end else begin
      settle <= changing;
      if (action_pop) begin
        est_done <= 1'b0;
        cov_done <= 1'b0;
        re_index <= '0;
        re_lane <= '0;
        pair_re <= '0;
        pair_index <= '0;
      end else begin
        if (est_finish) begin
          est_done <= 1'b1;
        end
        if (cov_finish) begin
          cov_done <= 1'b1;
        end
        if (issue) begin
          re_index <= re_next;
          re_lane <= (re_lane == 2'(LANES - 1)) ? 2'd0 : re_lane + 2'd1;
          pair_re <= (pair_re == 5'(RES_PER_PAIR - 1)) ? 5'd0 : pair_re + 5'd1;
          if (pair_re == 5'(RES_PER_PAIR - 1)) begin
            pair_index <= pair_index + 8'd1;
          end
        end
      end
    end
  end

  // Free pointers
  // Entry p-1 is freed when the factor of pair p is read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_free_pointer <= '0;
      cov_free_pointer <= '0;
    end else begin
      if (issue) begin
        est_free_pointer <= est_free_pointer + 11'd1;
      end else if (est_skip) begin
        est_free_pointer <= est_head_start + 11'(est_head_written);
      end
      if (cov_finish) begin
        cov_free_pointer <= cov_head_first + 9'(cov_head_count);
      end else if (issue_factor && pair_index != 8'd0) begin
        cov_free_pointer <= cov_free_pointer + 9'd1;
      end
    end
  end

  // Issue pipeline
  // The estimate read returns in the operand register five cycles after the
  // request and a factor read three cycles after its own, so the factor
  // request goes out two cycles later and both land on the edge that raises
  // the lane's valid.
  logic         stage_valid [5];
  logic [1:0]   stage_lane  [5];
  re_tag_t      stage_tag   [5];
  logic         factor_stage [2];
  logic [7:0]   factor_index [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_read_valid <= 1'b0;
      factor_stage[0] <= 1'b0;
      factor_stage[1] <= 1'b0;
      factor_read_valid <= 1'b0;
      for (int stage = 0; stage < 5; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      lane_in_valid <= '0;
    end else begin
      est_read_valid <= issue;
      factor_stage[0] <= issue_factor;
      factor_stage[1] <= factor_stage[0];
      factor_read_valid <= factor_stage[1];
      stage_valid[0] <= issue;
      for (int stage = 1; stage < 5; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_in_valid[lane] <= stage_valid[4] && stage_lane[4] == 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      est_read_address <= est_head_start[9:0] + re_index[9:0];
      stage_lane[0] <= re_lane;
      stage_tag[0] <= issue_tag;
    end
    if (issue_factor) begin
      factor_index[0] <= cov_head_first[7:0] + pair_index;
    end
    factor_index[1] <= factor_index[0];
    factor_read_index <= factor_index[1];
    for (int stage = 1; stage < 5; stage++) begin
      stage_lane[stage] <= stage_lane[stage - 1];
      stage_tag[stage] <= stage_tag[stage - 1];
    end
    if (stage_valid[4]) begin
      lane_in_tag <= stage_tag[4];
    end
  end

  // Framing events
  // Each event belongs to the carrier of what it drops. A pairing drop of
  // unequal numbers drops the older symbol; one of equal numbers and unequal
  // carriers drops both symbols, so each carrier gets its event. Carrier 3
  // and carriers disabled in the shadow configuration get none. A late drop
  // belongs to the carrier in the pair's tag, which was enabled at pairing.
  // A pairing drop and a late drop can fall in one cycle, on one carrier or
  // on two, and each carrier's event is then a single pulse.
  logic [CARRIERS-1:0] pair_framing_carrier;
  logic [CARRIERS-1:0] pair_framing_seen_carrier;
  logic                late_framing;

  always_comb begin
    pair_framing_carrier = '0;
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      if (pair_framing && cfg[carrier].enable) begin
        if (!numbers_equal) begin
          pair_framing_carrier[carrier] = (est_older ? est_look_carrier : cov_look_carrier) == 2'(carrier);
        end else begin
          pair_framing_carrier[carrier] = (est_look_carrier == 2'(carrier)) || (cov_look_carrier == 2'(carrier));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_framing_seen_carrier <= '0;
    end else begin
      pair_framing_seen_carrier <= pair_framing_carrier;
    end
  end

  assign late_framing = issue & ready_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_framing_carrier <= '0;
    end else begin
      for (int carrier = 0; carrier < CARRIERS; carrier++) begin
        ev_framing_carrier[carrier] <= pair_framing_seen_carrier[carrier]
                                     | (late_framing && (issue_tag.carrier == 2'(carrier)));
      end
    end
  end

  // Length-fault event
  // The last RE of a pair that fails a length check leaves at the issue with
  // its drop flag, and the first issue stage holds both. Its event is high in
  // the cycle of the late drop's framing event, and only a worked pair, whose
  // carrier was enabled at pairing, reaches the issue.
  assign ev_length_fault = stage_valid[0] & stage_tag[0].drop;

  // Result merge
  // Lanes are issued in distinct cycles and have equal latency, so at most
  // one result is valid in any cycle.
  logic [19:0] merged_sinr0;
  logic [19:0] merged_sinr1;
  re_tag_t     merged_tag;

  always_comb begin
    merged_sinr0 = '0;
    merged_sinr1 = '0;
    merged_tag = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merged_sinr0 = merged_sinr0 | (lane_out_sinr0[lane] & {20{lane_out_valid[lane]}});
      merged_sinr1 = merged_sinr1 | (lane_out_sinr1[lane] & {20{lane_out_valid[lane]}});
      merged_tag = merged_tag | (lane_out_tag[lane] & {$bits(re_tag_t){lane_out_valid[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= |lane_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_sinr0 <= merged_sinr0;
    result_sinr1 <= merged_sinr1;
    result_tag <= merged_tag;
  end

endmodule
