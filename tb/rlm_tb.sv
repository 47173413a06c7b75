`timescale 1ns/1ps

// Top-level testbench of the radio link monitor. A run executes one program
// from tests/cases/ (written by model/gen_vectors.py), which drives the
// streams, the ring and the TAP and holds the indications the model expects.
// Monitors check the reset, handshake, ring, STATUS and TAP rules all the time.

module rlm_tb;

  // Program operations
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_EST         = 8'h01;
  localparam logic [7:0] OP_COV         = 8'h02;
  localparam logic [7:0] OP_RING_WRITE  = 8'h03;
  localparam logic [7:0] OP_RING_READ   = 8'h04;
  localparam logic [7:0] OP_RING_EITHER = 8'h05;
  localparam logic [7:0] OP_RING_POLL   = 8'h06;
  localparam logic [7:0] OP_RING_RAW    = 8'h07;
  localparam logic [7:0] OP_RING_DRAIN  = 8'h08;
  localparam logic [7:0] OP_EXPECT      = 8'h09;
  localparam logic [7:0] OP_WAIT_IND    = 8'h0A;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h0B;
  localparam logic [7:0] OP_WAIT_CLK    = 8'h0C;
  localparam logic [7:0] OP_WAIT_BEATS  = 8'h0D;
  localparam logic [7:0] OP_LIMIT       = 8'h0E;
  localparam logic [7:0] OP_RESET       = 8'h0F;
  localparam logic [7:0] OP_MODE        = 8'h10;
  localparam logic [7:0] OP_IND_HOLD    = 8'h11;
  localparam logic [7:0] OP_TAP_RESET   = 8'h12;
  localparam logic [7:0] OP_TAP_IR      = 8'h13;
  localparam logic [7:0] OP_TAP_DR      = 8'h14;
  localparam logic [7:0] OP_TAP_POLL    = 8'h15;
  localparam logic [7:0] OP_TCK         = 8'h16;
  localparam logic [7:0] OP_CLOSED      = 8'h17;
  localparam logic [7:0] OP_OPEN        = 8'h18;
  localparam logic [7:0] OP_FIGURE      = 8'h19;
  localparam logic [7:0] OP_MARK        = 8'h1A;
  localparam logic [7:0] OP_CLEAR       = 8'h1B;
  localparam logic [7:0] OP_WAIT_RING   = 8'h1C;
  localparam logic [7:0] OP_WAIT_TCK    = 8'h1D;
  localparam logic [7:0] OP_SOFTEN      = 8'h1E;
  localparam logic [7:0] OP_TAP_SEQUENCE = 8'h1F;
  localparam logic [7:0] OP_BEGIN       = 8'h20;
  localparam logic [7:0] OP_DESCRIPTORS = 8'h21;
  localparam logic [7:0] OP_IND_PATTERN = 8'h22;
  localparam logic [7:0] OP_IND_DRAIN   = 8'h23;
  localparam logic [7:0] OP_ALIGN       = 8'h24;
  localparam logic [7:0] OP_IND_LATENCY = 8'h25;
  localparam logic [7:0] OP_IND_AIM     = 8'h26;
  localparam logic [7:0] OP_STATUS_RESET = 8'h27;
  localparam logic [7:0] OP_EITHER_SEEN = 8'h28;
  localparam logic [7:0] OP_ALIGN_RING  = 8'h29;

  localparam logic [55:0] PROGRAM_MAGIC = 56'h524C4D_0001_0000;

  localparam int PROGRAM_WORDS = 1 << 18;
  localparam int CHANNEL_WORDS = 4096;
  localparam int NOISE_WORDS = 2048;
  localparam int ERROR_LIMIT = 50;
  localparam int DESCRIPTORS = 8;
  // Every lane takes an RE once in each frame of 12 cycles
  localparam int LANE_FRAME = 12;

  // Ring node answers after two ring_clk cycles, and the loop back to the
  // master adds three more.
  localparam int RING_DELAY = 2;
  localparam int RING_LOOP = 3;
  localparam logic [7:0] NODE_ID = 8'h10;
  localparam logic [15:0] READ_FILL = 16'h5A3C;
  localparam real RING_PERIOD_NS = 10.0;

  // STATUS: framing and overflow in bits 1:0, tables blocked, apply and table busy, the framing bits
  // of carriers 0 to 2 in 7:5 and their overflow bits in 10:8, the length fault in 11 and the
  // release's version in 15:12, which IDCODE [31:28] also reads
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] STATUS_STICKY = 16'h0FE3;

  // Release version
  // The expected version is the bench's RELEASE_VERSION define in design.json, so that this file and
  // the programs stay the same from one release to the next. The programs leave the version out of
  // every expected word, and the bench puts it in.
`ifdef RELEASE_VERSION
  localparam bit VERSION_GIVEN = 1'b1;
  localparam int VERSION_SETTING = `RELEASE_VERSION;
`else
  localparam bit VERSION_GIVEN = 1'b0;
  localparam int VERSION_SETTING = 0;
`endif
  localparam logic [3:0] VERSION = 4'(VERSION_SETTING);

  // TAP controller states
  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  // Clocks and resets
  real period_ns = 0.678;
  real clk_half_ns = 0.339;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic tck_running = 1'b0;
  // The first program step asserts the resets, so that trst_n has a falling edge even with tck stopped
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Ports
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
  logic [31:0]  ind_data;
  logic         ind_valid;
  logic         ind_ready = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;

  rlm dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .trst_n        (trst_n),
    .est_tdata     (est_tdata),
    .est_tvalid    (est_tvalid),
    .est_tlast     (est_tlast),
    .est_tuser     (est_tuser),
    .est_tready    (est_tready),
    .cov_tdata     (cov_tdata),
    .cov_tvalid    (cov_tvalid),
    .cov_tlast     (cov_tlast),
    .cov_tuser     (cov_tuser),
    .cov_tready    (cov_tready),
    .ind_data      (ind_data),
    .ind_valid     (ind_valid),
    .ind_ready     (ind_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_sof   (ring_in_sof),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sof  (ring_out_sof),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .scan_out      (scan_out)
  );

  // Clock generation
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    clk_half_ns = period_ns / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #2.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // tck stops low when tck_running falls
  initial begin
    #7.3;
    forever begin
      #20.0;
      if (tck_running || tck)
        tck = ~tck;
    end
  end

  // Test data
  string test_name = "workload";
  int seed = 1;
  logic trace = 1'b0;
  logic [63:0]  program_words [0:PROGRAM_WORDS-1];
  logic [191:0] channel [0:CHANNEL_WORDS-1];
  logic [255:0] noise [0:NOISE_WORDS-1];

  // Bookkeeping
  longint cycle = 0;
  int errors = 0;
  int indications_seen = 0;
  logic [32:0] expected [$];
  int mandatory_pending = 0;
  logic [3:0] rst_history = 4'b1111;
  // ind_ready stays low from power-up until rst_n has cleared the port, so that no word of a random
  // start state is taken
  logic port_cleared = 1'b0;

  // Stream driver state
  logic [63:0] est_queue [$];
  logic [63:0] est_symbol = '0;
  logic est_open = 1'b0;
  logic est_gap = 1'b0;
  int est_beat = 0;
  longint est_count = 0;
  longint est_limit = 0;
  logic [63:0] cov_queue [$];
  logic [63:0] cov_symbol = '0;
  logic cov_open = 1'b0;
  logic cov_gap = 1'b0;
  int cov_beat = 0;
  longint cov_count = 0;
  longint cov_limit = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic finish_run();
    if (errors == 0 && mandatory_pending == 0) begin
      $display("indications %0d, estimate beats %0d, covariance beats %0d", indications_seen, est_count, cov_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d expected indications missing", errors, mandatory_pending);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR clk cycle %0d, %0.3f ns: %s", cycle, $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  function automatic logic stalled(input int percent);
    return percent > 0 && ($urandom % 100) < percent;
  endfunction

  // Stream settings
  int est_stall = 0;
  int cov_stall = 0;
  int ind_stall = 0;
  logic est_half = 1'b0;
  logic cov_half = 1'b0;
  logic ind_hold = 1'b0;
  logic stability_off = 1'b0;
  int ring_gap = 0;

  // Throughput measurement, per figure slot
  longint first_beat_cycle [1:3];
  longint slot_max [1:3];
  int slot_count [1:3];

  task automatic note_first_beat(input logic [63:0] symbol);
    int slot;
    longint interval;
    slot = int'(symbol[9:8]);
    if (slot == 0)
      return;
    if (first_beat_cycle[slot] >= 0) begin
      interval = cycle - first_beat_cycle[slot];
      $display("symbol interval, slot %0d: %0d cycles", slot, interval);
      if (interval > slot_max[slot])
        slot_max[slot] = interval;
      slot_count[slot]++;
    end
    first_beat_cycle[slot] = cycle;
  endtask

  // Estimate driver
  always @(posedge clk) begin
    if (est_tvalid && est_tready) begin
      if (est_beat == 0) begin
        note_first_beat(est_symbol);
        est_first_cycle = cycle;
        est_started++;
      end
      est_count++;
      est_beat++;
      if (est_beat == int'(est_symbol[23:12]))
        est_open = 1'b0;
      est_gap = est_half;
    end

    if (!est_tvalid || est_tready) begin
      if (!est_open && est_queue.size() > 0) begin
        est_symbol = est_queue.pop_front();
        est_open = 1'b1;
        est_beat = 0;
      end
      if (est_open && !est_gap && (est_limit == 0 || est_count < est_limit) && !stalled(est_stall)) begin
        est_tvalid <= 1'b1;
        est_tdata <= channel[(int'(est_symbol[35:24]) + est_beat) % CHANNEL_WORDS];
        est_tlast <= est_symbol[7] && est_beat == int'(est_symbol[23:12]) - 1;
        est_tuser <= est_symbol[6:0];
      end else begin
        est_tvalid <= 1'b0;
        est_tlast <= 1'b0;
      end
      est_gap = 1'b0;
    end
  end

  // Covariance driver; entry j of a symbol is noise word base + j mod 64, and the last entry can be cut
  // short by a tlast before its beat 3

  function automatic int cov_beats(input logic [63:0] symbol);
    return 4 * int'(symbol[20:12]) - int'(symbol[37:36]);
  endfunction

  function automatic logic [63:0] cov_word(input logic [63:0] symbol, input int beat);
    logic [255:0] entry;
    entry = noise[(int'(symbol[35:24]) + (beat / 4) % 64) % NOISE_WORDS];
    return entry[64 * (beat % 4) +: 64];
  endfunction

  always @(posedge clk) begin
    if (cov_tvalid && cov_tready) begin
      cov_count++;
      cov_beat++;
      if (cov_beat == cov_beats(cov_symbol))
        cov_open = 1'b0;
      cov_gap = cov_half;
    end

    if (!cov_tvalid || cov_tready) begin
      if (!cov_open && cov_queue.size() > 0) begin
        cov_symbol = cov_queue.pop_front();
        cov_open = 1'b1;
        cov_beat = 0;
      end
      if (cov_open && !cov_gap && (cov_limit == 0 || cov_count < cov_limit) && !stalled(cov_stall)) begin
        cov_tvalid <= 1'b1;
        cov_tdata <= cov_word(cov_symbol, cov_beat);
        cov_tlast <= cov_symbol[7] && cov_beat == cov_beats(cov_symbol) - 1;
        cov_tuser <= cov_symbol[6:0];
      end else begin
        cov_tvalid <= 1'b0;
        cov_tlast <= 1'b0;
      end
      cov_gap = 1'b0;
    end
  end

  // Indication scoreboard; an optional entry may be lost to a reset
  task automatic check_indication(input logic [31:0] word);
    logic [32:0] head;
    indications_seen++;
    forever begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected indication %08h", word));
        return;
      end
      head = expected.pop_front();
      if (!head[32])
        mandatory_pending--;
      if (head[31:0] == word)
        return;
      if (!head[32]) begin
        fail($sformatf("indication %08h, expected %08h", word, head[31:0]));
        return;
      end
    end
  endtask

  // ind_ready patterns
  localparam logic [1:0] READY_STALLS = 2'd0;
  localparam logic [1:0] READY_TOGGLE = 2'd1;
  localparam logic [1:0] READY_BURSTS = 2'd2;
  localparam logic [1:0] READY_AIMED  = 2'd3;

  logic [1:0] ready_pattern = READY_STALLS;
  int longest_stall = 0;
  int longest_burst = 1;
  int burst_left = 0;

  // Full rate: while drain_left is above zero, every edge with ind_ready high must take an indication
  int drain_left = 0;

  // Latency of a lone symbol, from its first estimate beat to its indication on the port, and the
  // edge at which an aimed ind_ready is first sampled high
  longint est_first_cycle = 0;
  int est_started = 0;
  int latency_mark = -1;
  int aim_mark = -1;
  longint latency = -1;
  longint aim_offset = 0;
  longint aim_cycle = 0;

  function automatic logic next_ready();
    case (ready_pattern)
      READY_TOGGLE:
        return !ind_ready;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_left = ind_ready ? longest_stall / 2 + int'($urandom % (longest_stall / 2 + 1))
                                 : 1 + int'($urandom % longest_burst);
          return !ind_ready;
        end
        burst_left--;
        return ind_ready;
      end
      READY_AIMED:
        return aim_mark < 0 && cycle + 1 >= aim_cycle;
      default:
        return !ind_hold && !stalled(ind_stall);
    endcase
  endfunction

  // Indication sink with backpressure and AXI hold rules
  logic held_valid = 1'b0;
  logic [31:0] held_data = '0;

  always @(posedge clk) begin
    if (held_valid && !stability_off && rst_history == 4'b1111) begin
      if (!ind_valid)
        fail("ind_valid fell before the indication was taken");
      else if (ind_data != held_data)
        fail($sformatf("ind_data changed from %08h to %08h while waiting for ind_ready", held_data, ind_data));
    end
    held_valid <= ind_valid === 1'b1 && !ind_ready;
    held_data <= ind_data;

    if (drain_left > 0 && ind_ready) begin
      if (ind_valid !== 1'b1) begin
        fail($sformatf("ind_valid low with ind_ready high while %0d held indications are still to leave", drain_left));
        drain_left = 0;
      end else begin
        drain_left--;
      end
    end

    if (ind_valid === 1'b1 && ind_ready)
      check_indication(ind_data);

    if (latency_mark >= 0 && est_started > latency_mark && ind_valid === 1'b1) begin
      latency = cycle - est_first_cycle;
      latency_mark = -1;
    end
    if (aim_mark >= 0 && est_started > aim_mark) begin
      aim_cycle = est_first_cycle + latency + aim_offset;
      aim_mark = -1;
    end
    ind_ready <= port_cleared && next_ready();
  end

  // Hand over the held indications at full rate, or at every second edge with ind_ready toggling
  task automatic wait_drained(input int count);
    longint waited;
    waited = 0;
    while (drain_left > 0 && waited < 4 * count + 64) begin
      @(posedge clk);
      waited++;
    end
    if (drain_left > 0) begin
      fail($sformatf("%0d of %0d held indications did not leave", drain_left, count));
      drain_left = 0;
    end
  endtask

  // The next symbol starts on the lane frame, so that its latency repeats exactly
  task automatic align_frame();
    do begin
      @(posedge clk);
      #(clk_half_ns);
    end while (cycle % LANE_FRAME != 0);
  endtask

  // A ring_clk edge in a given clk cycle of the lane frame, so that a ring access meets the frame at a
  // known point
  task automatic align_ring(input int residue);
    do
      @(posedge ring_clk);
    while (cycle % LANE_FRAME != residue);
    #0.1;
  endtask

  task automatic measure_latency();
    longint waited;
    latency_mark = est_started;
    waited = 0;
    while (latency_mark >= 0 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (latency_mark >= 0) begin
      fail("no indication came for the latency measurement");
      latency_mark = -1;
    end else begin
      $display("indication latency %0d cycles from the first estimate beat", latency);
    end
  endtask

  // ind_ready stays low, and is first sampled high at the edge given by the next symbol's first
  // estimate beat, the measured latency and the offset. The held indications must then leave at full rate.
  task automatic aim_ready(input int offset, input int count);
    longint waited;
    if (latency < 0) begin
      fail("aimed release without a latency measurement");
      return;
    end
    aim_offset = offset;
    aim_mark = est_started;
    ready_pattern = READY_AIMED;
    while (ind_ready !== 1'b0)
      @(posedge clk);
    drain_left = count;
    waited = 0;
    while (aim_mark >= 0 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    if (aim_mark >= 0) begin
      fail("no symbol came to aim ind_ready at");
      aim_mark = -1;
      drain_left = 0;
      return;
    end
    while (cycle < aim_cycle)
      @(posedge clk);
    wait_drained(count);
  endtask

  // No port completes a transfer once rst_n has been sampled low three edges ago
  always @(posedge clk) begin
    if (!rst_history[2]) begin
      if (est_tvalid && est_tready === 1'b1)
        fail("estimate beat taken while rst_n is asserted");
      if (cov_tvalid && cov_tready === 1'b1)
        fail("covariance beat taken while rst_n is asserted");
      if (ind_valid !== 1'b0)
        fail("ind_valid high while rst_n is asserted");
    end
    rst_history <= {rst_history[2:0], rst_n};
    if (!rst_history[2])
      port_cleared <= 1'b1;
  end

  // Descriptor limit
  // The program arms this on an idle stream whose partner is held, so no descriptor is freed while it
  // runs. tready is a pin flop and cannot see the beat taken at its own edge, so it must fall when the
  // symbols started so far, plus one for a beat that the coming edge may take, reach DESCRIPTORS.
  logic watching [2] = '{1'b0, 1'b0};
  logic between [2];
  logic ready_due [2];
  logic due_known [2];
  int started [2];
  longint full_cycle [2];
  longint held_low [2];

  function automatic string stream_name(input int index);
    return index == 0 ? "estimate" : "covariance";
  endfunction

  always @(posedge clk) begin
    logic valid [2];
    logic ready [2];
    logic last [2];
    valid = '{est_tvalid, cov_tvalid};
    ready = '{est_tready, cov_tready};
    last = '{est_tlast, cov_tlast};
    for (int index = 0; index < 2; index++) begin
      if (watching[index]) begin
        if (due_known[index] && ready[index] !== ready_due[index])
          fail($sformatf("%s tready %b with %0d symbols started, expected %b", stream_name(index),
                         ready[index], started[index], ready_due[index]));
        if (ready[index] === 1'b0)
          held_low[index]++;
        ready_due[index] = started[index] + int'(ready[index] === 1'b1) < DESCRIPTORS;
        due_known[index] = 1'b1;
        if (valid[index] && ready[index] === 1'b1) begin
          if (between[index]) begin
            started[index]++;
            if (started[index] == DESCRIPTORS)
              full_cycle[index] = cycle;
          end
          between[index] = last[index];
        end
      end
    end
  end

  task automatic watch_descriptors(input int index);
    logic idle;
    idle = index == 0 ? !est_open && est_queue.size() == 0 && !est_tvalid
                      : !cov_open && cov_queue.size() == 0 && !cov_tvalid;
    if (!idle)
      fail($sformatf("descriptor watch armed on a busy %s stream", stream_name(index)));
    started[index] = 0;
    between[index] = 1'b1;
    due_known[index] = 1'b0;
    held_low[index] = 0;
    full_cycle[index] = -1;
    watching[index] = 1'b1;
  endtask

  task automatic check_descriptors(input int index, input int expected_started);
    logic ready;
    ready = index == 0 ? est_tready : cov_tready;
    if (!watching[index])
      fail($sformatf("descriptor check on an unwatched %s stream", stream_name(index)));
    else if (started[index] != expected_started || ready !== 1'b0)
      fail($sformatf("%s stream has %0d symbols started and tready %b, expected %0d and 0", stream_name(index),
                     started[index], ready, expected_started));
    else
      $display("descriptor limit, %s stream: %0d symbols started at clk cycle %0d, tready low in %0d cycles",
               stream_name(index), started[index], full_cycle[index], held_low[index]);
    watching[index] = 1'b0;
  endtask

  // Ports closed while BIST holds the functional logic
  logic ports_closed = 1'b0;

  always @(posedge clk) begin
    if (ports_closed) begin
      if (est_tvalid && est_tready)
        fail("estimate beat taken during BIST");
      if (cov_tvalid && cov_tready)
        fail("covariance beat taken during BIST");
      if (ind_valid)
        fail("ind_valid high during BIST");
    end
  end

  // Ring master: transmit queue of {stamp, sof, valid, data}; a stamped word has the time at which it
  // is driven recorded
  logic [18:0] ring_tx [$];
  longint ring_tx_sent = 0;
  longint ring_cycle = 0;
  realtime ring_stamps [$];

  always @(posedge ring_clk) begin
    logic [18:0] word;
    ring_cycle++;
    if (ring_tx.size() > 0) begin
      word = ring_tx.pop_front();
      if (word[18])
        ring_stamps.push_back($realtime);
      ring_in_sof <= word[17];
      ring_in_valid <= word[16];
      ring_in_data <= word[15:0];
      ring_tx_sent++;
    end else begin
      ring_in_sof <= 1'b0;
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // Ring master: words come back through the loop and are framed again
  logic [17:0] ring_loop [0:RING_LOOP-1];
  logic [15:0] rx_frame [0:2];
  int rx_words = 0;
  logic [47:0] ring_answers [$];

  initial
    for (int i = 0; i < RING_LOOP; i++)
      ring_loop[i] = '0;

  always @(posedge ring_clk) begin
    logic [17:0] word;
    word = ring_loop[RING_LOOP-1];
    for (int i = RING_LOOP - 1; i > 0; i--)
      ring_loop[i] = ring_loop[i-1];
    ring_loop[0] = {ring_out_sof === 1'b1, ring_out_valid === 1'b1, ring_out_data};

    if (word[16]) begin
      if (word[17]) begin
        rx_frame[0] = word[15:0];
        rx_words = 1;
      end else if (rx_words > 0 && rx_words < 3) begin
        rx_frame[rx_words] = word[15:0];
        rx_words++;
        if (rx_words == 3 && rx_frame[0][15:12] == 4'h2)
          ring_answers.push_back({rx_frame[0], rx_frame[1], rx_frame[2]});
      end
    end
  end

  // Ring pass-through monitor: every word leaves RING_DELAY cycles after it came in
  logic [18:0] in_history [0:RING_DELAY-1];
  int in_position = 3;
  logic in_read_here = 1'b0;
  logic ring_armed = 1'b0;
  int ring_quiet = 0;
  logic [3:0] ring_rst_history = 4'b1111;

  logic in_replaced [0:RING_DELAY-1];

  initial
    for (int i = 0; i < RING_DELAY; i++) begin
      in_history[i] = '0;
      in_replaced[i] = 1'b0;
    end

  always @(posedge ring_clk) begin
    logic [18:0] oldest;
    logic replaced;
    logic check;

    oldest = in_history[RING_DELAY-1];
    check = oldest[18];
    if (check && ring_rst_n) begin
      if (ring_out_valid !== oldest[16] || ring_out_sof !== oldest[17])
        fail($sformatf("ring_out valid/sof %b%b, %0d cycles after %b%b came in",
                       ring_out_valid, ring_out_sof, RING_DELAY, oldest[16], oldest[17]));
      else if (ring_out_data !== oldest[15:0] && !(oldest[16] && in_replaced[RING_DELAY-1]))
        fail($sformatf("ring_out_data %04h, expected %04h to pass through", ring_out_data, oldest[15:0]));
    end
    if (ring_rst_history == 4'b0000 && (ring_out_valid !== 1'b0 || ring_out_sof !== 1'b0))
      fail("ring_out_valid or ring_out_sof high while ring_rst_n is asserted");
    ring_rst_history <= {ring_rst_history[2:0], ring_rst_n};

    // Frame position of the word now at ring_in
    replaced = 1'b0;
    if (ring_in_valid) begin
      if (ring_in_sof) begin
        in_position = 0;
        in_read_here = ring_in_data[15:12] == 4'h2 && ring_in_data[11:0] == {4'h0, NODE_ID};
      end else if (in_position < 3) begin
        in_position++;
      end
      replaced = in_position == 2 && in_read_here;
    end

    // Checking stops at ring_rst_n and restarts at a sof well after it ends
    if (!ring_rst_n) begin
      ring_armed = 1'b0;
      ring_quiet = 0;
    end else begin
      if (ring_quiet < 1000)
        ring_quiet++;
      if (!ring_armed && ring_in_valid && ring_in_sof && ring_quiet > 4)
        ring_armed = 1'b1;
    end

    for (int i = RING_DELAY - 1; i > 0; i--) begin
      in_history[i] = in_history[i-1];
      in_replaced[i] = in_replaced[i-1];
    end
    in_history[0] = {ring_armed && ring_rst_n, ring_in_sof, ring_in_valid, ring_in_data};
    in_replaced[0] = replaced;
  end

  task automatic ring_push_word(input logic sof, input logic [15:0] data);
    if (ring_gap > 0)
      while (($urandom % 100) < ring_gap)
        ring_tx.push_back(18'h0);
    ring_tx.push_back({sof, 1'b1, data});
  endtask

  task automatic ring_wait_sent();
    longint target;
    target = ring_tx_sent + ring_tx.size();
    while (ring_tx_sent < target)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic ring_frame(input logic [3:0] operation, input logic [7:0] node, input logic [15:0] address,
                            input logic [15:0] data);
    ring_push_word(1'b1, {operation, 4'h0, node});
    ring_push_word(1'b0, address);
    ring_push_word(1'b0, data);
    ring_wait_sent();
  endtask

  task automatic ring_read(input logic [7:0] node, input logic [15:0] address, output logic [15:0] data,
                           output logic answered);
    logic [47:0] answer;
    int waited;
    ring_answers.delete();
    ring_frame(4'h2, node, address, READ_FILL);
    answered = 1'b0;
    waited = 0;
    while (!answered && waited < 40) begin
      while (ring_answers.size() > 0 && !answered) begin
        answer = ring_answers.pop_front();
        if (answer[47:32] == {4'h2, 4'h0, node} && answer[31:16] == address) begin
          data = answer[15:0];
          answered = 1'b1;
        end
      end
      if (!answered) begin
        @(posedge ring_clk);
        waited++;
      end
    end
    if (!answered)
      fail($sformatf("ring read of node %02h address %04h never came back", node, address));
    else if (node == NODE_ID && address == REG_STATUS)
      check_status_word(data);
  endtask

  // Every read must show framing and overflow as the OR of their carrier bits, the length fault only
  // with framing, and the release's version
  task automatic check_status_word(input logic [15:0] value);
    if (value[0] !== |value[7:5] || value[1] !== |value[10:8] || (value[11] && !value[0]) || value[15:12] !== VERSION)
      fail($sformatf("STATUS reads %04h: bits 1:0 are not the OR of the carrier bits 7:5 and 10:8, bit 11 is set without bit 0, or 15:12 is not version %0d",
                     value, VERSION));
  endtask

  // The clk side clears its sticky bits at the fourth edge that samples rst_n low
  int rst_low_edges = 0;
  realtime sticky_clear_time = 0.0;

  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_edges++;
      if (rst_low_edges == 4)
        sticky_clear_time = $realtime;
    end else begin
      rst_low_edges = 0;
    end
  end

  // Back-to-back STATUS reads with rst_n asserted among them. A read whose data word arrives at the
  // node at the first ring_clk edge after the clear, or earlier, must still show the bits from before.
  // The interface lets a read at the second edge show either, because a synchronizer flop may resolve
  // a cycle late on silicon. No flop is metastable here, so the second edge must already show the bits
  // clear, which holds the synchronizers to two flops.
  task automatic status_across_reset(input logic [15:0] held_bits, input int offset, input int frames,
                                     input int clk_cycles);
    int waited;
    int early;
    int late;
    int second_edge;
    real first_edge;
    real last_edge;
    logic [15:0] value;
    logic keeps;
    logic clears;
    ring_answers.delete();
    ring_stamps.delete();
    for (int i = 0; i < frames; i++) begin
      ring_tx.push_back({1'b0, 1'b1, 1'b1, 4'h2, 4'h0, NODE_ID});
      ring_tx.push_back({1'b0, 1'b0, 1'b1, REG_STATUS});
      ring_tx.push_back({1'b1, 1'b0, 1'b1, READ_FILL});
    end
    repeat (offset)
      @(posedge clk);
    apply_resets(3'b001, clk_cycles, 0, 0, 1'b1, 1'b0);
    ring_wait_sent();
    waited = 0;
    while (ring_answers.size() < frames && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_answers.size() != frames || ring_stamps.size() != frames) begin
      fail($sformatf("%0d of %0d STATUS reads came back, %0d data words sent", ring_answers.size(), frames,
                     ring_stamps.size()));
      return;
    end
    early = 0;
    late = 0;
    second_edge = 0;
    foreach (ring_answers[i]) begin
      value = ring_answers[i][15:0];
      check_status_word(value);
      // Edges counted from the clear; the node takes the data word one ring_clk edge after it is driven,
      // and a few picoseconds either way make the count open
      first_edge = $floor((ring_stamps[i] + RING_PERIOD_NS - sticky_clear_time - 0.002) / RING_PERIOD_NS) + 1.0;
      last_edge = $floor((ring_stamps[i] + RING_PERIOD_NS - sticky_clear_time + 0.002) / RING_PERIOD_NS) + 1.0;
      keeps = (value & STATUS_STICKY) == (held_bits & STATUS_STICKY);
      clears = (value & STATUS_STICKY) == 16'h0000;
      if (last_edge <= 1.0) begin
        early++;
        if (!keeps)
          fail($sformatf("STATUS read %0d arrives %0.0f ring_clk edges after the clear and reads %04h, expected %04h",
                         i, last_edge, value & STATUS_STICKY, held_bits & STATUS_STICKY));
      end else if (first_edge >= 2.0) begin
        late++;
        if (!clears)
          fail($sformatf("STATUS read %0d arrives %0.0f ring_clk edges after the clear and reads %04h, expected 0",
                         i, first_edge, value & STATUS_STICKY));
        if (first_edge < 3.0)
          second_edge++;
      end else if (!keeps && !clears) begin
        fail($sformatf("STATUS read %0d at the clear reads %04h, neither %04h nor 0", i, value & STATUS_STICKY,
                       held_bits & STATUS_STICKY));
      end
    end
    if (early == 0 || late == 0)
      fail($sformatf("the STATUS reads do not span the clear at %0.3f ns (%0d before, %0d after)", sticky_clear_time,
                     early, late));
    else
      $display("STATUS across rst_n: %0d reads up to the first ring_clk edge after the clear, %0d at the second, %0d later",
               early, second_edge, late - second_edge);
  endtask

  // TAP: state tracker and tdo_en rule
  tap_state_t tap_state = TLR;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TLR:        return tms ? TLR : RTI;
      RTI:        return tms ? SELECT_DR : RTI;
      SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms ? SELECT_DR : RTI;
      SELECT_IR:  return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
      default:    return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
        fail($sformatf("tap_tdo_en is %b in TAP state %s", tap_tdo_en, tap_state.name()));
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  // TAP: tdo may change only while tck is low
  always @(tap_tdo or tap_tdo_en)
    if (tck === 1'b1 && trst_n === 1'b1 && tck_running)
      fail("tap_tdo or tap_tdo_en changed while tck is high");

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_idle();
    logic unused;
    @(negedge tck);
    case (tap_state)
      RTI: ;
      TLR, UPDATE_DR, UPDATE_IR: tap_step(1'b0, 1'b0, unused);
      default: begin
        repeat (5)
          tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    endcase
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, input logic stay_in_update,
                        output logic [63:0] data_out);
    logic unused;
    tap_idle();
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    data_out = '0;
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1'b1, 1'b0, unused);
    if (!stay_in_update)
      tap_step(1'b0, 1'b0, unused);
  endtask

  // Any TMS path from Run-Test/Idle, such as scans that pass through the pause states
  task automatic tap_sequence(input int steps, input logic [63:0] tms, input logic [63:0] tdi,
                              output logic [63:0] data_out);
    tap_idle();
    data_out = '0;
    for (int i = 0; i < steps; i++)
      tap_step(tms[i], tdi[i], data_out[i]);
  endtask

  // The op word of a TAP scan gives in bits 21:16 the bit of the expected word at which the four
  // version bits start, 0 for none. The program leaves them 0, and the release's version is compared there.
  task automatic insert_version(input logic [63:0] op_word, inout logic [63:0] expect_word,
                                inout logic [63:0] mask_word);
    int position;
    position = int'(op_word[21:16]);
    if (position == 0)
      return;
    if (position > 60) begin
      fail($sformatf("TAP op word %016h places the version beyond the expected word", op_word));
      return;
    end
    if (expect_word[position +: 4] != 4'h0)
      fail($sformatf("TAP op word %016h: the expected word %0h already holds a version at bit %0d", op_word,
                     expect_word, position));
    expect_word[position +: 4] = VERSION;
    mask_word[position +: 4] = 4'hF;
  endtask

  // Stream ports at a reset
  // est_tready and cov_tready close at the third edge that samples rst_n low
  // and open at the third edge that samples it high. In scan mode the reset
  // synchronizer is bypassed, so both happen at the first edge.
  task automatic check_tready(input logic expected, input string when);
    if (est_tready !== expected || cov_tready !== expected)
      fail($sformatf("est_tready %b, cov_tready %b %s, expected %b", est_tready, cov_tready, when, expected));
  endtask

  // Resets, each released after its length in its own clock
  task automatic apply_resets(input logic [2:0] which, input int clk_cycles, input int ring_cycles,
                              input int tck_cycles, input logic check_ports, input logic scan_bypass);
    int latency;
    latency = scan_bypass ? 1 : 3;
    #0.05;
    if (which[0])
      rst_n = 1'b0;
    if (which[1])
      ring_rst_n = 1'b0;
    if (which[2])
      trst_n = 1'b0;
    fork
      if (which[0]) begin
        if (check_ports) begin
          repeat (latency)
            @(posedge clk);
          #(clk_half_ns);
          check_tready(1'b0, $sformatf("after the edge %0d that samples rst_n low", latency));
          if (ind_valid !== 1'b0)
            fail($sformatf("ind_valid high after the edge %0d that samples rst_n low", latency));
          repeat (clk_cycles - latency)
            @(posedge clk);
        end else begin
          repeat (clk_cycles)
            @(posedge clk);
        end
        #(clk_half_ns / 2.0);
        rst_n = 1'b1;
        if (check_ports) begin
          repeat (latency - 1)
            @(posedge clk);
          #(clk_half_ns);
          if (!scan_bypass)
            check_tready(1'b0, "after the second edge that samples rst_n high");
          @(posedge clk);
          #(clk_half_ns);
          check_tready(1'b1, $sformatf("after the edge %0d that samples rst_n high", latency));
        end
      end
      if (which[1]) begin
        repeat (ring_cycles)
          @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b1;
      end
      if (which[2]) begin
        if (tck_running) begin
          repeat (tck_cycles)
            @(posedge tck);
          #3.1;
        end else begin
          #(40.0 * tck_cycles);
        end
        trst_n = 1'b1;
      end
    join
  endtask

  `include "rlm_tb_status.svh"

  // Program execution
  int pc = 0;
  int either_first = 0;
  int either_second = 0;

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    word = program_words[pc];
    pc++;
    return word;
  endfunction

  task automatic run_program();
    logic [63:0] word;
    logic [63:0] tdi_word;
    logic [63:0] expect_word;
    logic [63:0] mask_word;
    logic [63:0] captured;
    logic [15:0] data;
    logic [15:0] second;
    logic [3:0] ir_captured;
    logic answered;
    logic handled;
    longint waited;
    longint limit;
    int tries;

    word = next_word();
    if (word[63:56] != OP_BEGIN || word[55:0] != PROGRAM_MAGIC) begin
      fail($sformatf("tests/cases/%s.hex is not a program of this testbench", test_name));
      finish_run();
    end

    forever begin
      word = next_word();
      if (trace)
        $display("step %0d: %016h at clk cycle %0d, %0.1f ns", pc - 1, word, cycle, $realtime);
      case (word[63:56])
        OP_END:
          return;

        OP_EST:
          est_queue.push_back(word);

        OP_COV:
          cov_queue.push_back(word);

        OP_RING_WRITE:
          ring_frame(word[43:40] == 4'h0 ? 4'h1 : word[43:40], word[7:0], word[23:8], word[39:24]);

        OP_RING_READ, OP_RING_EITHER: begin
          second = word[63:56] == OP_RING_EITHER ? next_word() : '0;
          ring_read(word[7:0], word[23:8], data, answered);
          if (answered) begin
            if ((data & word[55:40]) == (word[39:24] & word[55:40])) begin
              if (word[63:56] == OP_RING_EITHER)
                either_first++;
            end else if (word[63:56] == OP_RING_EITHER && (data & word[55:40]) == (second & word[55:40])) begin
              either_second++;
            end else begin
              fail($sformatf("ring read of %04h gave %04h, expected %04h (mask %04h)", word[23:8], data,
                             word[39:24], word[55:40]));
            end
          end
        end

        OP_EITHER_SEEN: begin
          if (either_first == 0 || either_second == 0)
            fail($sformatf("a sweep read its first value %0d times and its second %0d times; it must see both",
                           either_first, either_second));
          else
            $display("sweep: first value %0d times, second %0d times", either_first, either_second);
          either_first = 0;
          either_second = 0;
        end

        OP_STATUS_RESET:
          status_across_reset(word[15:0], int'(word[23:16]), int'(word[31:24]), int'(word[39:32]));

        OP_RING_POLL: begin
          tries = 0;
          do begin
            ring_read(word[7:0], word[23:8], data, answered);
            tries++;
          end while (answered && (data & word[55:40]) != word[39:24] && tries < 200);
          if (answered && (data & word[55:40]) != word[39:24]) begin
            fail($sformatf("register %04h still reads %04h after %0d polls", word[23:8], data, tries));
            finish_run();
          end
        end

        OP_RING_RAW:
          ring_tx.push_back(word[17:0]);

        OP_RING_DRAIN:
          ring_wait_sent();

        OP_WAIT_RING: begin
          repeat (int'(word[31:0]))
            @(posedge ring_clk);
          #0.1;
        end

        OP_WAIT_TCK:
          repeat (int'(word[31:0]))
            @(posedge tck);

        OP_EXPECT: begin
          expected.push_back(word[32:0]);
          if (!word[32])
            mandatory_pending++;
        end

        OP_SOFTEN: begin
          foreach (expected[i])
            expected[i][32] = 1'b1;
          mandatory_pending = 0;
        end

        OP_CLEAR: begin
          logic [32:0] kept [$];
          foreach (expected[i])
            if (!expected[i][32])
              kept.push_back(expected[i]);
          expected = kept;
        end

        OP_WAIT_IND: begin
          waited = 0;
          limit = longint'(word[31:0]);
          while (mandatory_pending > 0 && waited < limit) begin
            @(posedge clk);
            waited++;
          end
          if (mandatory_pending > 0) begin
            fail($sformatf("%0d expected indications did not come within %0d cycles, next %08h",
                           mandatory_pending, limit, first_mandatory()));
            finish_run();
          end
        end

        OP_WAIT_STREAM: begin
          waited = 0;
          limit = longint'(word[39:8]);
          while (waited < limit && ((word[0] && (est_open || est_queue.size() > 0 || est_tvalid))
                                    || (word[1] && (cov_open || cov_queue.size() > 0 || cov_tvalid)))) begin
            @(posedge clk);
            waited++;
          end
          if (waited >= limit) begin
            fail($sformatf("streams stalled: estimate beat %0d (tready %b), covariance beat %0d (tready %b)",
                           est_count, est_tready, cov_count, cov_tready));
            finish_run();
          end
        end

        OP_WAIT_CLK:
          repeat (int'(word[31:0]))
            @(posedge clk);

        OP_WAIT_BEATS: begin
          waited = 0;
          while ((word[0] ? cov_count : est_count) < longint'(word[39:8]) && waited < 2000000) begin
            @(posedge clk);
            waited++;
          end
          if (waited >= 2000000) begin
            fail($sformatf("%s stream never reached beat %0d", word[0] ? "covariance" : "estimate", word[39:8]));
            finish_run();
          end
        end

        OP_LIMIT:
          if (word[0])
            cov_limit = longint'(word[39:8]);
          else
            est_limit = longint'(word[39:8]);

        OP_RESET:
          apply_resets(word[2:0], int'(word[15:8]), int'(word[23:16]), int'(word[31:24]), word[3], word[4]);

        OP_MODE: begin
          est_stall = int'(word[7:0]);
          cov_stall = int'(word[15:8]);
          ind_stall = int'(word[23:16]);
          est_half = word[24];
          cov_half = word[25];
          ring_gap = int'(word[39:32]);
          stability_off = word[40];
        end

        OP_IND_HOLD: begin
          ind_hold = word[0];
          ready_pattern = READY_STALLS;
        end

        OP_IND_PATTERN: begin
          ready_pattern = word[1:0];
          longest_stall = int'(word[23:8]);
          longest_burst = word[31:24] == 0 ? 1 : int'(word[31:24]);
          burst_left = 0;
        end

        OP_IND_DRAIN: begin
          ready_pattern = word[8] ? READY_TOGGLE : READY_STALLS;
          ind_hold = 1'b0;
          ind_stall = 0;
          drain_left = int'(word[7:0]);
          wait_drained(int'(word[7:0]));
        end

        OP_ALIGN:
          align_frame();

        OP_ALIGN_RING:
          align_ring(int'(word[3:0]));

        OP_IND_LATENCY:
          measure_latency();

        OP_IND_AIM:
          aim_ready(int'($signed(word[15:8])), int'(word[7:0]));

        OP_TAP_RESET:
          tap_reset();

        OP_TAP_IR: begin
          tap_ir(word[3:0], ir_captured);
          if ((ir_captured & word[11:8]) != (word[7:4] & word[11:8]))
            fail($sformatf("IR captured %b, expected %b", ir_captured, word[7:4]));
        end

        OP_TAP_DR: begin
          tdi_word = next_word();
          expect_word = next_word();
          mask_word = next_word();
          insert_version(word, expect_word, mask_word);
          tap_dr(int'(word[7:0]), tdi_word, word[8], captured);
          if ((captured & mask_word) != (expect_word & mask_word))
            fail($sformatf("TAP data register gave %0h, expected %0h (mask %0h)", captured, expect_word, mask_word));
        end

        OP_TAP_SEQUENCE: begin
          logic [63:0] tms_word;
          tms_word = next_word();
          tdi_word = next_word();
          expect_word = next_word();
          mask_word = next_word();
          insert_version(word, expect_word, mask_word);
          tap_sequence(int'(word[6:0]), tms_word, tdi_word, captured);
          if ((captured & mask_word) != (expect_word & mask_word))
            fail($sformatf("TAP sequence gave tdo %0h, expected %0h (mask %0h)", captured, expect_word, mask_word));
        end

        OP_TAP_POLL: begin
          tdi_word = next_word();
          expect_word = next_word();
          mask_word = next_word();
          tries = 0;
          do begin
            tap_dr(int'(word[7:0]), tdi_word, 1'b0, captured);
            tries++;
          end while ((captured & mask_word) != (expect_word & mask_word) && tries < 200);
          if ((captured & mask_word) != (expect_word & mask_word)) begin
            fail($sformatf("TAP status %0h after %0d reads, expected %0h (mask %0h)", captured, tries,
                           expect_word, mask_word));
            finish_run();
          end
        end

        OP_TCK:
          tck_running = word[0];

        OP_CLOSED:
          ports_closed = word[0];

        OP_OPEN: begin
          repeat (int'(word[31:0])) begin
            @(posedge clk);
            if (est_tready !== 1'b1 || cov_tready !== 1'b1) begin
              fail($sformatf("ports closed without a reset (est_tready %b, cov_tready %b)", est_tready, cov_tready));
              break;
            end
          end
        end

        OP_FIGURE: begin
          int slot;
          string name;
          slot = int'(word[1:0]);
          name = slot == 1 ? "symbol_cycles" : slot == 2 ? "symbol_cycles_217" : "symbol_cycles_133";
          if (slot_count[slot] == 0) begin
            fail($sformatf("no symbol interval measured for %s", name));
          end else begin
            $display("FIGURE %s %0d", name, slot_max[slot]);
            if (slot_max[slot] > longint'(word[31:8]))
              fail($sformatf("%s is %0d, above the %0d cycles of lane time", name, slot_max[slot], word[31:8]));
          end
        end

        OP_MARK: begin
          case (word[39:32])
            8'd1: $display("FIGURE steady_start_ns %0.1f", $realtime);
            8'd2: $display("FIGURE steady_end_ns %0.1f", $realtime);
            default: $display("phase %0d at clk cycle %0d, %0.1f ns", word[31:0], cycle, $realtime);
          endcase
        end

        OP_DESCRIPTORS:
          if (word[8])
            watch_descriptors(int'(word[0]));
          else
            check_descriptors(int'(word[0]), int'(word[23:16]));

        default: begin
          status_operation(word, handled);
          if (!handled) begin
            fail($sformatf("unknown program word %016h at %0d", word, pc - 1));
            finish_run();
          end
        end
      endcase
    end
  endtask

  function automatic logic [31:0] first_mandatory();
    foreach (expected[i])
      if (!expected[i][32])
        return expected[i][31:0];
    return '0;
  endfunction

  // Watchdog
  initial begin
    real limit_ms;
    limit_ms = 20.0;
    void'($value$plusargs("watchdog_ms=%f", limit_ms));
    #(limit_ms * 1.0e6);
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  // Main sequence
  initial begin
    for (int slot = 1; slot <= 3; slot++) begin
      first_beat_cycle[slot] = -1;
      slot_max[slot] = 0;
      slot_count[slot] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    if (!VERSION_GIVEN || VERSION_SETTING < 0 || VERSION_SETTING > 15) begin
      if (!VERSION_GIVEN)
        fail("the release version is not set (bench define RELEASE_VERSION in design.json)");
      else
        fail($sformatf("the release version %0d (bench define RELEASE_VERSION in design.json) is not 0 to 15",
                       VERSION_SETTING));
      finish_run();
    end else begin
      $display("release version %0d", VERSION);
    end

    $readmemh("tests/cases/channel.hex", channel);
    $readmemh("tests/cases/noise.hex", noise);
    $readmemh({"tests/cases/", test_name, ".hex"}, program_words);

    run_program();
    finish_run();
  end

endmodule
