// Unit test of the estimate buffer, covariance buffer and dispatcher.
// Each RE carries its symbol number and index in its low 20 bits, and each
// covariance entry its own in beat 0, so the stub lanes' results show which
// RE met which factor. A model of the framing and pairing rules, fed from the
// accepted beats, predicts every result and framing error.

module datapath_tb;
  import rlm_pkg::*;

  parameter int LANES = 3;

  // Clock, cycle count and reset
  logic clk = 1'b0;
  int   cycle = 0;

  always #0.339 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic rst_pin_n = 1'b0;
  logic rst_sync_n;
  logic rst_early_n;

  rlm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_pin_n),
    .scan_mode  (1'b0),
    .rst_n_out  (rst_sync_n),
    .rst_n_early(rst_early_n)
  );

  // Design under test
  carrier_cfg_t [CARRIERS-1:0] cfg;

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

  logic [LANES-1:0]       lane_in_valid;
  re_tag_t                lane_in_tag;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][19:0] lane_out_sinr0;
  logic [LANES-1:0][19:0] lane_out_sinr1;
  re_tag_t [LANES-1:0]    lane_out_tag;

  logic        result_valid;
  logic [19:0] result_sinr0;
  logic [19:0] result_sinr1;
  re_tag_t     result_tag;
  logic [2:0]  ev_framing_carrier;

  logic [11:0] est_bist_done;
  logic [11:0] est_bist_fail;
  logic [3:0]  cov_bist_done;
  logic [3:0]  cov_bist_fail;

  rlm_est_buffer u_est_buffer (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .ram_rst_n    (rst_sync_n),
    .port_rst_n   (rst_early_n),
    .scan_en      (1'b0),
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
    .bist_active  (1'b0),
    .bist_start   (1'b0),
    .bist_done    (est_bist_done),
    .bist_fail    (est_bist_fail)
  );

  rlm_cov_buffer u_cov_buffer (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .ram_rst_n        (rst_sync_n),
    .port_rst_n       (rst_early_n),
    .scan_en          (1'b0),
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
    .bist_active      (1'b0),
    .bist_start       (1'b0),
    .bist_done        (cov_bist_done),
    .bist_fail        (cov_bist_fail)
  );

  rlm_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk              (clk),
    .rst_n            (rst_sync_n),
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
    .ev_framing_carrier(ev_framing_carrier)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    datapath_stub_lane u_lane (
      .clk      (clk),
      .rst_n    (rst_sync_n),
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

  // Failure reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // Stimulus
  // Every beat to send is generated ahead. An RE carries {random, carrier,
  // number, index} in bits [19:0], and beat 0 of an entry carries {random,
  // carrier, number, entry} in bits [19:0].
  typedef struct packed {
    logic [191:0] data;
    logic         last;
    logic [6:0]   user;
  } est_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [6:0]  user;
  } cov_beat_t;

  est_beat_t est_beats[$];
  cov_beat_t cov_beats[$];
  int        est_symbol_start[$];
  int        cov_symbol_start[$];

  function automatic void add_est(int number, int carrier, int res, bit with_last);
    est_symbol_start.push_back(est_beats.size());
    for (int index = 0; index < res; index++) begin
      est_beat_t beat;
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat.data[19:0] = {1'($urandom), 2'(carrier), 5'(number), 12'(index)};
      beat.last = with_last && index == res - 1;
      beat.user = {5'(number), 2'(carrier)};
      est_beats.push_back(beat);
    end
  endfunction

  function automatic void add_cov(int number, int carrier, int entries, bit with_last, int last_beats = 4);
    cov_symbol_start.push_back(cov_beats.size());
    for (int entry = 0; entry < entries; entry++) begin
      int beats = (entry == entries - 1) ? last_beats : 4;
      for (int index = 0; index < beats; index++) begin
        cov_beat_t beat;
        beat.data = {$urandom, $urandom};
        if (index == 0) begin
          beat.data[19:0] = {5'($urandom), 2'(carrier), 5'(number), 8'(entry)};
        end
        beat.last = with_last && entry == entries - 1 && index == beats - 1;
        beat.user = {5'(number), 2'(carrier)};
        cov_beats.push_back(beat);
      end
    end
  endfunction

  function automatic void add_pair(int number, int carrier, int prb);
    add_est(number, carrier, 12 * prb, 1'b1);
    add_cov(number, carrier, (prb + 1) / 2, 1'b1);
  endfunction

  // Stream drivers
  // Mode 0 offers a beat every cycle, 1 every other cycle, 2 at random.
  int est_position = 0;
  int cov_position = 0;
  int est_hold = -1;
  int cov_hold = -1;
  int est_mode = 0;
  int cov_mode = 0;
  bit est_waiting = 1'b0;
  bit cov_waiting = 1'b0;

  function automatic bit offer(int mode);
    case (mode)
      0: return 1'b1;
      1: return cycle % 2 == 0;
      default: return $urandom_range(0, 99) < 55;
    endcase
  endfunction

  always @(negedge clk) begin
    if (!est_waiting) begin
      if (est_position < est_beats.size() && est_position != est_hold && offer(est_mode)) begin
        est_tvalid <= 1'b1;
        est_tdata <= est_beats[est_position].data;
        est_tlast <= est_beats[est_position].last;
        est_tuser <= est_beats[est_position].user;
        est_waiting = 1'b1;
      end else begin
        est_tvalid <= 1'b0;
      end
    end
    if (!cov_waiting) begin
      if (cov_position < cov_beats.size() && cov_position != cov_hold && offer(cov_mode)) begin
        cov_tvalid <= 1'b1;
        cov_tdata <= cov_beats[cov_position].data;
        cov_tlast <= cov_beats[cov_position].last;
        cov_tuser <= cov_beats[cov_position].user;
        cov_waiting = 1'b1;
      end else begin
        cov_tvalid <= 1'b0;
      end
    end
  end

  // Model
  class symbol_t;
    int number;
    int carrier;
    int ids[$];
    bit closed;
    bit overlong;
    bit partial;
    int first_cycle;
    carrier_cfg_t pair_cfg;
  endclass

  typedef struct {
    logic [19:0] hid;
    logic [19:0] wid;
    bit          check_wid;
    re_tag_t     tag;
  } expected_t;

  typedef struct {
    logic [19:0] sinr0;
    logic [19:0] sinr1;
    re_tag_t     tag;
  } observed_t;

  symbol_t   est_open;
  symbol_t   cov_open;
  symbol_t   est_queue[$];
  symbol_t   cov_queue[$];
  symbol_t   est_record[$];
  symbol_t   pending_est[$];
  symbol_t   pending_cov[$];
  expected_t expected[$];
  observed_t observed[$];
  bit        est_discard;
  bit        est_tail_drop;
  bit        cov_discard;
  bit        cov_tail_drop;
  int        cov_beat_index;
  int        framing_expected[3];
  int        framing_seen[3];
  int        results_seen;
  int        dropped_pairs;
  int        quiet_drops;

  function automatic void model_reset();
    est_open = null;
    cov_open = null;
    est_queue.delete();
    cov_queue.delete();
    pending_est.delete();
    pending_cov.delete();
    expected.delete();
    observed.delete();
    est_discard = 1'b1;
    est_tail_drop = 1'b0;
    cov_discard = 1'b1;
    cov_tail_drop = 1'b0;
    cov_beat_index = 0;
    framing_expected = '{0, 0, 0};
    framing_seen = '{0, 0, 0};
  endfunction

  // A pairing drop is the event of the dropped symbol's carrier, if that is
  // carrier 0 to 2 and enabled at the pairing.
  function automatic void count_framing(int carrier);
    if (carrier < 3 && cfg[carrier].enable) begin
      framing_expected[carrier]++;
    end
  endfunction

  function automatic void model_est(est_beat_t beat);
    if (est_discard) begin
      est_discard = !beat.last;
      return;
    end
    if (est_tail_drop) begin
      est_tail_drop = !beat.last;
      return;
    end
    if (est_open == null) begin
      est_open = new();
      est_open.number = beat.user[6:2];
      est_open.carrier = beat.user[1:0];
      est_open.first_cycle = cycle;
      est_queue.push_back(est_open);
      est_record.push_back(est_open);
    end
    est_open.ids.push_back(beat.data[19:0]);
    if (beat.last || est_open.ids.size() == MAX_RES) begin
      est_open.closed = 1'b1;
      est_open.overlong = !beat.last;
      est_tail_drop = !beat.last;
      est_open = null;
    end
  endfunction

  function automatic void model_cov(cov_beat_t beat);
    if (cov_discard) begin
      cov_discard = !beat.last;
      return;
    end
    if (cov_tail_drop) begin
      cov_tail_drop = !beat.last;
      return;
    end
    if (cov_open == null) begin
      cov_open = new();
      cov_open.number = beat.user[6:2];
      cov_open.carrier = beat.user[1:0];
      cov_open.first_cycle = cycle;
      cov_queue.push_back(cov_open);
    end
    if (cov_beat_index == 0) begin
      cov_open.ids.push_back(beat.data[19:0]);
    end
    if (cov_beat_index == 3 || beat.last) begin
      if (beat.last || cov_open.ids.size() == MAX_ENTRIES) begin
        cov_open.closed = 1'b1;
        cov_open.overlong = !beat.last;
        cov_open.partial = beat.last && cov_beat_index != 3;
        cov_tail_drop = !beat.last;
        cov_open = null;
      end
      cov_beat_index = 0;
    end else begin
      cov_beat_index++;
    end
  endfunction

  // Pairing follows the symbol numbers as soon as both heads are known, and
  // the configuration is taken then. Results are predicted once both
  // symbols of a pair are closed.
  function automatic void model_pair();
    while (est_queue.size() > 0 && cov_queue.size() > 0) begin
      symbol_t estimate = est_queue[0];
      symbol_t covariance = cov_queue[0];
      logic [4:0] difference = 5'(estimate.number - covariance.number);
      if (difference != 5'd0) begin
        count_framing(difference[4] ? estimate.carrier : covariance.carrier);
        if (difference[4]) begin
          void'(est_queue.pop_front());
        end else begin
          void'(cov_queue.pop_front());
        end
        continue;
      end
      void'(est_queue.pop_front());
      void'(cov_queue.pop_front());
      if (estimate.carrier != covariance.carrier) begin
        count_framing(estimate.carrier);
        count_framing(covariance.carrier);
        continue;
      end
      if (estimate.carrier == 3 || !cfg[estimate.carrier].enable) begin
        quiet_drops++;
        continue;
      end
      estimate.pair_cfg = cfg[estimate.carrier];
      pending_est.push_back(estimate);
      pending_cov.push_back(covariance);
    end

    while (pending_est.size() > 0 && pending_est[0].closed && pending_cov[0].closed) begin
      symbol_t estimate = pending_est.pop_front();
      symbol_t covariance = pending_cov.pop_front();
      int res = estimate.ids.size();
      int entries = covariance.ids.size();
      bit drop = estimate.overlong || covariance.overlong || covariance.partial
              || (res + 23) / 24 != entries || res != 12 * int'(estimate.pair_cfg.nprb);
      if (drop) begin
        framing_expected[estimate.carrier]++;
        dropped_pairs++;
      end
      for (int index = 0; index < res; index++) begin
        expected_t item;
        int pair = index / 24;
        item.hid = estimate.ids[index];
        item.wid = covariance.ids[(pair < entries) ? pair : entries - 1];
        item.check_wid = !drop;
        item.tag.carrier = 2'(estimate.carrier);
        item.tag.beta_index = estimate.pair_cfg.beta_index;
        item.tag.curve = estimate.pair_cfg.curve;
        item.tag.last = index == res - 1;
        item.tag.drop = drop && index == res - 1;
        expected.push_back(item);
      end
    end
  endfunction

  // With the real covariance unit the factors no longer carry the entry
  // numbers, so only the REs, tags and framing are compared.
  bit check_factors = 1'b1;

  // A pair is predicted only once both of its symbols are closed, which is
  // later than the lanes start on it, so results wait here for their
  // prediction.
  function automatic void compare_results();
    while (expected.size() > 0 && observed.size() > 0) begin
      expected_t item = expected.pop_front();
      observed_t seen = observed.pop_front();
      if (seen.sinr0 != item.hid) begin
        fail($sformatf("RE %05h expected, %05h seen", item.hid, seen.sinr0));
      end
      if (check_factors && item.check_wid && seen.sinr1 != item.wid) begin
        fail($sformatf("RE %05h: factor %05h expected, %05h seen", item.hid, item.wid, seen.sinr1));
      end
      if (check_factors && item.check_wid && seen.sinr0[16:12] != seen.sinr1[12:8]) begin
        fail($sformatf("RE of symbol %0d met a factor of symbol %0d", seen.sinr0[16:12], seen.sinr1[12:8]));
      end
      if (seen.tag != item.tag) begin
        fail($sformatf("RE %05h: tag %p expected, %p seen", item.hid, item.tag, seen.tag));
      end
    end
  endfunction

  // Handshakes, reset and results
  // Nothing is judged before the first reset has reached the logic.
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst_sync_n === 1'b0) begin
      armed = 1'b1;
    end
    if (est_tvalid && est_tready) begin
      if (armed && !rst_sync_n) begin
        fail("estimate beat accepted while the logic is in reset");
      end
      model_est(est_beats[est_position]);
      est_position++;
      est_waiting = 1'b0;
    end
    if (cov_tvalid && cov_tready) begin
      if (armed && !rst_sync_n) begin
        fail("covariance beat accepted while the logic is in reset");
      end
      model_cov(cov_beats[cov_position]);
      cov_position++;
      cov_waiting = 1'b0;
    end
    if (!rst_sync_n) begin
      model_reset();
    end
    model_pair();

    for (int carrier = 0; carrier < 3; carrier++) begin
      if (armed && rst_sync_n && ev_framing_carrier[carrier]) begin
        framing_seen[carrier]++;
      end
    end

    if (armed && rst_sync_n && result_valid) begin
      observed_t item;
      item.sinr0 = result_sinr0;
      item.sinr1 = result_sinr1;
      item.tag = result_tag;
      observed.push_back(item);
      results_seen++;
    end
    compare_results();
  end

  // Internal rules
  logic factored_written = 1'b0;

  always @(posedge clk) begin
    factored_written <= u_cov_buffer.factored_go;
    if (armed && rst_sync_n) begin
      if (u_est_buffer.skid_valid && !u_est_buffer.write_go && u_est_buffer.beat_store) begin
        fail("estimate beat lost behind a full skid register");
      end
      if (u_cov_buffer.unit_out_valid && (u_cov_buffer.factored_pending || factored_written)) begin
        fail("covariance unit result arrived before the previous one was written");
      end
      if (u_cov_buffer.unit_out_valid && u_cov_buffer.unit_out_index != u_cov_buffer.factored_pointer[7:0]) begin
        fail("covariance unit result out of order");
      end
      if (u_dispatch.issue && u_dispatch.re_index == 0 && est_free_pointer != est_head_start) begin
        fail("estimate free pointer is not at the start of the new symbol");
      end
      if (u_dispatch.issue_factor && u_dispatch.pair_index == 0 && cov_free_pointer != cov_head_first) begin
        fail("covariance free pointer is not at the start of the new symbol");
      end
      if (!$onehot0(lane_out_valid)) begin
        fail("two lane results in one cycle");
      end
    end
  end

  // Configuration
  function automatic void set_cfg(int carrier, bit enable, int prb);
    cfg[carrier] = '0;
    cfg[carrier].enable = enable;
    cfg[carrier].nprb = 9'(prb);
    cfg[carrier].beta_index = 8'(16 + 5 * carrier);
    cfg[carrier].curve = 2'(carrier + 1);
  endfunction

  // Steady-state throughput
  // Cycles between the first accepted beats of consecutive symbols must
  // equal the lane time of the first of them, 12 cycles per RE over LANES.
  function automatic void check_rate(int from, int to);
    int worst = 0;
    for (int index = from; index < to && index + 1 < est_record.size(); index++) begin
      int gap = est_record[index + 1].first_cycle - est_record[index].first_cycle;
      int lane_time = est_record[index].ids.size() * LANE_INTERVAL / LANES;
      if (gap != lane_time) begin
        fail($sformatf("symbol %0d (%0d REs) took %0d cycles, lane time %0d",
                       est_record[index].number, est_record[index].ids.size(), gap, lane_time));
      end
      $display("symbol %0d: %0d REs, %0d cycles", est_record[index].number, est_record[index].ids.size(), gap);
      if (est_record[index].ids.size() == MAX_RES && gap > worst) begin
        worst = gap;
      end
    end
    if (worst > 0) begin
      $display("FIGURE symbol_cycles %0d", worst);
    end
  endfunction

  // Test programs
  string test_name = "steady";
  int    rate_from = -1;
  int    rate_to = -1;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_reset(int length);
    @(negedge clk);
    rst_pin_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_pin_n = 1'b1;
  endtask

  task automatic build_steady(int count, int prb);
    for (int number = 0; number < count; number++) begin
      add_pair(number, number % 3, prb);
    end
  endtask

  task automatic run_test();
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      set_cfg(carrier, 1'b1, 273);
    end

    // Both streams open with a symbol that reset discards.
    add_est(31, 0, 5, 1'b1);
    add_cov(31, 0, 1, 1'b1);

    case (test_name)
      "steady": begin
        build_steady(10, 273);
        rate_from = 3;
        rate_to = 9;
      end

      "mixed": begin
        string rate;
        set_cfg(0, 1'b1, 217);
        set_cfg(1, 1'b1, 133);
        set_cfg(2, 1'b1, 273);
        for (int number = 0; number < 12; number++) begin
          add_pair(number, number % 3, int'(cfg[number % 3].nprb));
        end
        if ($value$plusargs("rate=%s", rate) && rate == "half") begin
          est_mode = 1;
        end
        rate_from = 3;
        rate_to = 11;
      end

      "reset": begin
        build_steady(16, 273);
        est_hold = est_symbol_start[11] + 1600;
        cov_hold = cov_symbol_start[12] + 4 * 60 + 2;
        // Both streams are released a few cycles before reset, so beats are
        // on offer while it is asserted.
        wait (est_position == est_hold && cov_position == cov_hold);
        wait_cycles(20);
        est_hold = -1;
        cov_hold = -1;
        wait_cycles(3);
        pulse_reset(8);
      end

      "enable": begin
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          set_cfg(carrier, 1'b1, 24);
        end
        set_cfg(0, 1'b0, 24);
        build_steady(9, 24);
        cov_hold = cov_symbol_start[4];
        wait (est_position > est_symbol_start[4]);
        wait_cycles(200);
        set_cfg(0, 1'b1, 24);
        wait_cycles(200);
        cov_hold = cov_symbol_start[7];
        wait (est_position > est_symbol_start[7]);
        wait_cycles(200);
        set_cfg(0, 1'b0, 24);
        wait_cycles(200);
        cov_hold = -1;
      end

      "short": begin
        add_pair(0, 0, 273);
        add_est(1, 1, 1200, 1'b1);
        add_cov(1, 1, 50, 1'b1);
        add_pair(2, 2, 273);
        add_est(3, 0, 3276 + 12, 1'b1);
        add_cov(3, 0, 137, 1'b1);
        add_pair(4, 1, 273);
      end

      "tlast": begin
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          set_cfg(carrier, 1'b1, 133);
        end
        add_pair(0, 0, 133);
        add_est(1, 1, 1596, 1'b0);
        add_est(2, 2, 1596, 1'b1);
        add_cov(1, 1, 67, 1'b1);
        add_cov(2, 2, 67, 1'b1);
        add_pair(3, 0, 133);
        add_est(4, 1, 2000, 1'b0);
        add_est(5, 2, 1596, 1'b1);
        add_cov(4, 1, 67, 1'b1);
        add_cov(5, 2, 67, 1'b1);
        add_pair(6, 0, 133);
        add_est(7, 1, 1000, 1'b1);
        add_cov(7, 1, 67, 1'b1);
        add_est(8, 2, 1596, 1'b1);
        add_est(9, 0, 1596, 1'b1);
        add_cov(8, 2, 67, 1'b0);
        add_cov(9, 0, 67, 1'b1);
        add_est(10, 1, 1596, 1'b1);
        add_est(11, 2, 1596, 1'b1);
        add_cov(10, 1, 100, 1'b0);
        add_cov(11, 2, 67, 1'b1);
        add_est(12, 0, 1596, 1'b1);
        add_cov(12, 0, 30, 1'b1);
        add_est(13, 1, 1596, 1'b1);
        add_cov(13, 1, 67, 1'b1, 2);
        add_pair(14, 2, 133);
        add_pair(15, 0, 133);
      end

      "carrier3": begin
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          set_cfg(carrier, 1'b1, 24);
        end
        add_pair(0, 0, 24);
        add_pair(1, 3, 24);
        add_est(2, 1, 288, 1'b1);
        add_cov(2, 2, 12, 1'b1);
        add_pair(3, 0, 24);
        add_est(4, 3, 288, 1'b1);
        add_cov(4, 0, 12, 1'b1);
        add_pair(5, 2, 24);
      end

      "stalls": begin
        set_cfg(0, 1'b1, 24);
        set_cfg(1, 1'b1, 133);
        set_cfg(2, 1'b1, 51);
        est_mode = 2;
        cov_mode = 2;
        for (int number = 0; number < 40; number++) begin
          add_pair(number % 32, number % 3, int'(cfg[number % 3].nprb));
        end
      end

      "random": begin
        int prb_choice[3] = '{24, 133, 51};
        int number = 0;
        for (int carrier = 0; carrier < CARRIERS; carrier++) begin
          set_cfg(carrier, 1'b1, prb_choice[carrier]);
        end
        est_mode = 2;
        cov_mode = 2;
        for (int index = 0; index < 60; index++) begin
          int carrier = index % 3;
          int prb = prb_choice[carrier];
          int fault = $urandom_range(0, 9);
          case (fault)
            0: add_est(number, carrier, 12 * prb - $urandom_range(1, 30), 1'b1);
            1: add_est(number, carrier, 12 * prb, 1'b0);
            2: ;
            3: add_est(number, $urandom_range(0, 3), 12 * prb, 1'b1);
            default: add_est(number, carrier, 12 * prb, 1'b1);
          endcase
          case (fault)
            4: add_cov(number, carrier, (prb + 1) / 2 - 1, 1'b1);
            5: add_cov(number, carrier, (prb + 1) / 2, 1'b0);
            6: add_cov(number, carrier, (prb + 1) / 2, 1'b1, $urandom_range(1, 3));
            7: ;
            default: add_cov(number, carrier, (prb + 1) / 2, 1'b1);
          endcase
          number = (number + 1) % 32;
        end
        // Clean symbols at the end flush any pairing left behind.
        for (int index = 0; index < 6; index++) begin
          add_pair(number, index % 3, prb_choice[index % 3]);
          number = (number + 1) % 32;
        end
      end

      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  // Main sequence
  int limit = 600000;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    check_factors = !$test$plusargs("real_cov");
    model_reset();
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      set_cfg(carrier, 1'b1, 273);
    end
    wait_cycles(10);
    rst_pin_n = 1'b1;
    run_test();

    // Drain
    while ((est_position < est_beats.size() || cov_position < cov_beats.size()
            || pending_est.size() > 0 || expected.size() > 0 || observed.size() > 0) && cycle < limit) begin
      wait_cycles(1);
    end
    wait_cycles(2000);

    if (cycle >= limit) begin
      fail($sformatf("stalled: estimate beat %0d of %0d, covariance beat %0d of %0d, %0d results pending",
                     est_position, est_beats.size(), cov_position, cov_beats.size(), expected.size()));
    end
    // Every symbol that the model has paired must also be gone from the
    // design, and no action may be left.
    if (u_dispatch.front_valid || u_dispatch.next_valid
        || 4'(u_est_buffer.tail_pointer - u_est_buffer.head_pointer) != 4'(est_queue.size())
        || 4'(u_cov_buffer.tail_pointer - u_cov_buffer.head_pointer) != 4'(cov_queue.size())) begin
      fail($sformatf("not idle: %0d actions, %0d estimate and %0d covariance symbols held, %0d and %0d unpaired",
                     u_dispatch.front_valid + u_dispatch.next_valid, 4'(u_est_buffer.tail_pointer - u_est_buffer.head_pointer),
                     4'(u_cov_buffer.tail_pointer - u_cov_buffer.head_pointer), est_queue.size(), cov_queue.size()));
    end
    if (observed.size() > 0) begin
      fail($sformatf("%0d results without a predicted RE, first %05h", observed.size(), observed[0].sinr0));
    end
    // Each carrier's events are pulses of its own. Two of one carrier in one
    // cycle (a pairing drop beside a late drop) make one pulse, so a carrier
    // may show fewer pulses than events, never more, and none only if it had
    // no event.
    for (int carrier = 0; carrier < 3; carrier++) begin
      if (framing_seen[carrier] > framing_expected[carrier]
          || (framing_seen[carrier] == 0) != (framing_expected[carrier] == 0)) begin
        fail($sformatf("carrier %0d: %0d framing errors expected, %0d seen", carrier,
                       framing_expected[carrier], framing_seen[carrier]));
      end
    end
    if (rate_from >= 0) begin
      check_rate(rate_from, rate_to);
    end
    $display("%s: %0d results, framing errors %0d/%0d/%0d of %0d/%0d/%0d, %0d late drops, %0d quiet drops, %0d cycles",
             test_name, results_seen, framing_seen[0], framing_seen[1], framing_seen[2], framing_expected[0],
             framing_expected[1], framing_expected[2], dropped_pairs, quiet_drops, cycle);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
