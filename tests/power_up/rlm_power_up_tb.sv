`timescale 1ns/1ps

// Power-up and reset test of rlm: one run is one power-up from the start state that the simulator draws
module rlm_power_up_tb;

  localparam logic [7:0] NODE_ID = 8'h10;
  localparam logic [15:0] ADDRESS_APPLY = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_TBL_ADDR = 16'h0003;
  localparam logic [15:0] ADDRESS_TBL_WDATA_LO = 16'h0004;
  localparam logic [15:0] ADDRESS_TBL_WDATA_HI = 16'h0005;
  localparam logic [15:0] ADDRESS_TBL_CMD = 16'h0006;
  localparam logic [15:0] ADDRESS_TBL_RDATA_LO = 16'h0007;
  localparam logic [15:0] CARRIER_0 = 16'h0100;
  localparam logic [15:0] FIELD_ENABLE = 16'h0;
  localparam logic [15:0] FIELD_NPRB = 16'h1;
  localparam logic [15:0] FIELD_Q_OUT = 16'h5;
  localparam logic [15:0] FIELD_Q_IN = 16'h6;
  localparam logic [15:0] FIELD_PERIOD = 16'h7;
  localparam logic [15:0] STATUS_BLOCKED = 16'h3004;
  localparam logic [15:0] STATUS_APPLIED = 16'h3000;
  localparam logic [15:0] TABLE_READ = 16'd1;
  localparam logic [15:0] TABLE_WRITE = 16'd2;
  localparam logic [8:0] BETA_WORD = 9'h000;
  localparam logic [8:0] CURVE_FIRST = 9'h100;
  localparam logic [8:0] CURVE_LAST = 9'h13F;
  localparam logic [31:0] BETA_ONE = 32'h4000_0100;
  localparam logic [15:0] BLER = 16'h8000;
  localparam logic [3:0] KIND_IN_SYNC = 4'b0100;
  localparam logic [3:0] KIND_OUT_OF_SYNC = 4'b1000;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real WATCHDOG_NS = 40000.0;

  // Settings
  // +case=NAME picks the reset sequence, +clk_ps the clk period, +rst_cycles and +ring_cycles the
  // lengths of rst_n and ring_rst_n in their own clock edges, +late the ring_clk cycles between the
  // release of rst_n and ring_rst_n in the late case, and +during=traffic or apply what a reset of one
  // domain meets after a clean power-up. +apply_early and +write_early break the sequence on purpose.
  string test_case = "together";
  string during = "traffic";
  int clk_ps = 626;
  int rst_cycles = 8;
  int ring_cycles = 8;
  int late_cycles = 30;
  bit apply_early = 1'b0;
  bit write_early = 1'b0;

  // Clocks and resets
  real clk_half_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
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
  logic         ind_ready = 1'b1;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic [15:0]  scan_out;

  // The TAP stays in Test-Logic-Reset with tck stopped, so scan mode is off and no BIST starts
  rlm dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .tck           (1'b0),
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
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_in       (16'h0000),
    .scan_en       (1'b0),
    .scan_out      (scan_out)
  );

  // Verdict
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'($urandom % 10000) / 10000.0;
  endfunction

  // Clocks, each at a random phase
  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    clk_half_ns = clk_ps / 2000.0;
    #(uniform(0.0, 2.0 * clk_half_ns));
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #(uniform(0.0, RING_PERIOD_NS));
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Reset pulses
  // Each pulse is asserted at the present time and released between the edges that end its length,
  // so that exactly that many edges of its clock sample it low.
  task automatic pulse_rst(input int cycles);
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    #(uniform(0.05, 0.95) * 2.0 * clk_half_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_rst(input int cycles);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(posedge ring_clk);
    #(uniform(0.05, 0.95) * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
  endtask

  // Ring master
  // Words go out one a ring_clk cycle. Frames that come back are collected, and a read takes the data
  // word of the first returning read frame of its address.
  logic [16:0] ring_queue [$];
  logic [47:0] ring_frames [$];
  logic [15:0] frame_words [3];
  int frame_position = 3;

  always @(posedge ring_clk) begin
    logic [16:0] word;
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      ring_in_sof <= word[16];
      ring_in_valid <= 1'b1;
      ring_in_data <= word[15:0];
    end else begin
      ring_in_sof <= 1'b0;
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_sof === 1'b1)
        frame_position = 0;
      if (frame_position < 3) begin
        frame_words[frame_position] = ring_out_data;
        frame_position++;
        if (frame_position == 3)
          ring_frames.push_back({frame_words[0], frame_words[1], frame_words[2]});
      end
    end
  end

  task automatic ring_send(input logic [3:0] operation, input logic [15:0] address, input logic [15:0] data);
    ring_queue.push_back({1'b1, operation, 4'h0, NODE_ID});
    ring_queue.push_back({1'b0, address});
    ring_queue.push_back({1'b0, data});
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [15:0] data);
    ring_send(4'h1, address, data);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [15:0] data);
    logic [47:0] frame;
    ring_frames.delete();
    ring_send(4'h2, address, 16'hDEAD);
    data = 16'hxxxx;
    for (int cycle = 0; cycle < 8 && $isunknown(data); cycle++) begin
      @(posedge ring_clk);
      while (ring_frames.size() > 0) begin
        frame = ring_frames.pop_front();
        if (frame[47:32] == {4'h2, 4'h0, NODE_ID} && frame[31:16] == address)
          data = frame[15:0];
      end
    end
    if ($isunknown(data))
      fail($sformatf("no answer from the ring to a read of %04h", address));
  endtask

  // Table access: a command is done when TBL_CMD reads 0 again
  task automatic table_command(input logic [15:0] command, input logic [8:0] word, input logic [31:0] data);
    logic [15:0] busy;
    ring_write(ADDRESS_TBL_ADDR, {7'd0, word});
    ring_write(ADDRESS_TBL_WDATA_LO, data[15:0]);
    ring_write(ADDRESS_TBL_WDATA_HI, data[31:16]);
    ring_write(ADDRESS_TBL_CMD, command);
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(ADDRESS_TBL_CMD, busy);
      if (busy == 16'd0)
        return;
    end
    fail("TBL_CMD still reads 1 after 20 polls");
  endtask

  task automatic write_carrier(input logic [15:0] q_out, input logic [15:0] q_in);
    ring_write(CARRIER_0 + FIELD_NPRB, 16'd1);
    ring_write(CARRIER_0 + FIELD_Q_OUT, q_out);
    ring_write(CARRIER_0 + FIELD_Q_IN, q_in);
    ring_write(CARRIER_0 + FIELD_PERIOD, 16'd1);
    ring_write(CARRIER_0 + FIELD_ENABLE, 16'd1);
  endtask

  // An apply is done when APPLY reads 0 again
  task automatic wait_apply_done();
    logic [15:0] busy;
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(ADDRESS_APPLY, busy);
      if (busy == 16'd0)
        return;
    end
    fail("APPLY still reads 1 after 20 polls");
  endtask

  task automatic apply();
    ring_write(ADDRESS_APPLY, 16'd1);
    wait_apply_done();
  endtask

  task automatic expect_status(input logic [15:0] expected, input string when);
    logic [15:0] status;
    ring_read(ADDRESS_STATUS, status);
    if (status !== expected)
      fail($sformatf("STATUS %04h %s, expected %04h", status, when, expected));
    else
      $display("%0.3f ns: STATUS %04h %s", $realtime, status, when);
  endtask

  // Streams
  // A symbol is one PRB: 12 estimate beats and one covariance entry, sent side by side. Values change
  // at the falling edge, and a beat is taken at the rising edge if tready was high before it.
  int symbol_number = 0;
  bit traffic_on = 1'b0;

  task automatic send_estimates(input logic [1:0] carrier, input logic [4:0] number);
    for (int beat = 0; beat < 12; beat++) begin
      logic ready;
      @(negedge clk);
      est_tvalid = 1'b1;
      est_tlast = beat == 11;
      est_tuser = {number, carrier};
      for (int i = 0; i < 16; i++) begin
        est_tdata[12*i +: 12] = 12'($urandom_range(100, 200));
        if ($urandom_range(0, 1))
          est_tdata[12*i +: 12] = -est_tdata[12*i +: 12];
      end
      ready = est_tready;
      while (ready !== 1'b1) begin
        @(negedge clk);
        ready = est_tready;
      end
      @(posedge clk);
    end
    @(negedge clk);
    est_tvalid = 1'b0;
    est_tlast = 1'b0;
  endtask

  task automatic send_covariance(input logic [1:0] carrier, input logic [4:0] number);
    for (int beat = 0; beat < 4; beat++) begin
      logic ready;
      @(negedge clk);
      cov_tvalid = 1'b1;
      cov_tlast = beat == 3;
      cov_tuser = {number, carrier};
      cov_tdata = beat == 0 ? {4{16'd64}} : '0;
      ready = cov_tready;
      while (ready !== 1'b1) begin
        @(negedge clk);
        ready = cov_tready;
      end
      @(posedge clk);
    end
    @(negedge clk);
    cov_tvalid = 1'b0;
    cov_tlast = 1'b0;
  endtask

  task automatic send_symbol(input logic [1:0] carrier);
    fork
      send_estimates(carrier, 5'(symbol_number));
      send_covariance(carrier, 5'(symbol_number));
    join
    symbol_number++;
  endtask

  // Symbols of carriers 0 to 2 in turn while traffic_on is set, a few dozen cycles apart
  initial begin
    forever begin
      wait (traffic_on);
      for (int carrier = 0; carrier < 3 && traffic_on; carrier++) begin
        send_symbol(2'(carrier));
        repeat ($urandom_range(20, 60))
          @(posedge clk);
      end
    end
  end

  task automatic send_symbols(input int count);
    repeat (count)
      for (int carrier = 0; carrier < 3; carrier++)
        send_symbol(2'(carrier));
  endtask

  // Indications
  // ind_ready stays high, so each indication is seen at one falling edge and taken at the next rising
  // one. Only carrier 0 is ever enabled.
  bit watch_indications = 1'b0;
  int indications_seen = 0;
  logic [31:0] indications [$];

  always @(negedge clk) begin
    if (watch_indications && ind_valid === 1'b1) begin
      indications_seen++;
      indications.push_back(ind_data);
      if (ind_data[1:0] != 2'd0)
        fail($sformatf("indication %08h of carrier %0d, which was never enabled", ind_data, ind_data[1:0]));
    end
  end

  task automatic wait_indications(input int count, input string when);
    int target;
    target = indications_seen + count;
    for (int cycle = 0; cycle < 4000 && indications_seen < target; cycle++)
      @(posedge clk);
    if (indications_seen < target)
      fail($sformatf("%0d of %0d indications %s", count - (target - indications_seen), count, when));
  endtask

  // No indication before an apply: from the release of rst_n until the test applies a configuration
  bit quiet_armed = 1'b0;

  always @(negedge clk) begin
    if (quiet_armed && ind_valid !== 1'b0)
      fail($sformatf("indication %08h before any apply", ind_data));
  end

  // Table contents
  // Taken from the macros when rst_n is released and compared before the first table access, so that a
  // table access that software never sent shows as a changed word.
  logic [31:0] beta_start [256];
  logic [31:0] curve_start [256];

  task automatic take_tables();
    for (int word = 0; word < 256; word++) begin
      beta_start[word] = dut.u_mapping.u_beta_table.u_ram.mem[word];
      curve_start[word] = dut.u_mapping.u_curve_table.u_ram.mem[word];
    end
  endtask

  task automatic compare_tables();
    int changed;
    changed = 0;
    for (int word = 0; word < 256; word++) begin
      if (dut.u_mapping.u_beta_table.u_ram.mem[word] !== beta_start[word]) begin
        if (changed++ == 0)
          fail($sformatf("beta word %0d changed from %08h to %08h before any table access", word, beta_start[word],
                         dut.u_mapping.u_beta_table.u_ram.mem[word]));
      end
      if (dut.u_mapping.u_curve_table.u_ram.mem[word] !== curve_start[word]) begin
        if (changed++ == 0)
          fail($sformatf("curve word %0d changed from %08h to %08h before any table access", word, curve_start[word],
                         dut.u_mapping.u_curve_table.u_ram.mem[word]));
      end
    end
  endtask

  // Ports closed while the clk side is in reset
  // From the third edge that samples rst_n low to the third that samples it high, est_tready,
  // cov_tready and ind_valid must be low.
  bit closed_watch = 1'b0;
  int low_edges = 0;
  int high_edges = 3;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end else if (high_edges < 3) begin
      high_edges++;
      if (high_edges == 3)
        low_edges = 0;
    end
  end

  always @(negedge clk) begin
    if (closed_watch && low_edges >= 3 && (est_tready !== 1'b0 || cov_tready !== 1'b0 || ind_valid !== 1'b0))
      fail($sformatf("est_tready %b, cov_tready %b, ind_valid %b while the clk side is in reset", est_tready,
                     cov_tready, ind_valid));
  end

  // Start state
  // A few flops of both sides of the register file's crossings and a table word, printed so that the
  // runs can show that every seed starts elsewhere. A start with unknown bits was never drawn.
  initial begin
    logic [63:0] start;
    #0.001;
    start = {dut.u_regfile.apply_req, dut.u_regfile.apply_pending, dut.u_regfile.tbl_req,
             dut.u_regfile.apply_ack, dut.u_regfile.tbl_ack, dut.u_regfile.u_clk_sync.stage1,
             dut.u_regfile.u_clk_sync.stage2, dut.u_regfile.cfg_held[0].q_out,
             dut.u_mapping.u_beta_table.u_ram.mem[0][22:0]};
    $display("start state %016h", start);
    if ($isunknown(start))
      fail("the start state has unknown bits, so it was not drawn");
  end

  // Power-up
  // The reset pins start high. trst_n falls first, since the TAP is cleared only by its edge and its
  // start state may hold scan mode, which bypasses the reset synchronizers. The other two are then
  // asserted as the case gives, at a random time against the clocks. The tables are taken when rst_n is
  // released, since until its reset has acted the clk side still runs from its start state.
  task automatic power_up();
    #0.1;
    trst_n = 1'b0;
    #(uniform(5.0, 25.0));
    trst_n = 1'b1;
    case (test_case)
      "together": begin
        fork
          begin
            pulse_rst(rst_cycles);
            take_tables();
          end
          pulse_ring_rst(ring_cycles);
        join
      end
      "ring_first": begin
        fork
          pulse_ring_rst(ring_cycles);
          begin
            #(uniform(0.5, (ring_cycles + 4) * RING_PERIOD_NS));
            pulse_rst(rst_cycles);
            take_tables();
          end
        join
      end
      "limit": begin
        pulse_rst(rst_cycles);
        take_tables();
        pulse_ring_rst(ring_cycles);
      end
      "late": begin
        pulse_rst(rst_cycles);
        take_tables();
        repeat (late_cycles)
          @(posedge ring_clk);
        #(uniform(0.05, 0.95) * RING_PERIOD_NS);
        pulse_ring_rst(ring_cycles);
      end
      default: begin
        // A clean power-up for the single-domain cases: ring_rst_n first, rst_n after its release
        pulse_ring_rst(ring_cycles);
        #(uniform(30.0, 60.0));
        pulse_rst(rst_cycles);
        take_tables();
      end
    endcase
    quiet_armed = 1'b1;
    watch_indications = 1'b1;

    // STATUS has crossed to ring_clk within three cycles of the later release
    repeat (12)
      @(posedge ring_clk);
  endtask

  // The power-up rule: tables blocked, every carrier disabled, nothing sent and no table written until
  // software applies a configuration
  task automatic check_power_up();
    expect_status(STATUS_BLOCKED, "after power-up");
    if (write_early)
      table_command(TABLE_WRITE, 9'h017, ~beta_start[8'h17]);
    if (apply_early) begin
      write_carrier(16'h0000, 16'hFFFF);
      ring_write(ADDRESS_APPLY, 16'd1);
    end
    send_symbols(2);
    repeat (300)
      @(posedge clk);
    expect_status(STATUS_BLOCKED, "after symbols of every carrier");
    compare_tables();
    quiet_armed = 1'b0;
  endtask

  // Software then writes the table words that carrier 0 uses and applies. Beta is 1.0, and the
  // symbols' SINR is far above the curve's last point, so every BLER is point 63, 0x8000. Both ends of
  // the curve are written in case a symbol lands on point 0. With both thresholds at the top every
  // indication is in-sync.
  task automatic check_first_apply();
    logic [15:0] point;
    table_command(TABLE_WRITE, BETA_WORD, BETA_ONE);
    table_command(TABLE_WRITE, CURVE_FIRST, {16'd0, BLER});
    table_command(TABLE_WRITE, CURVE_LAST, {16'd0, BLER});
    table_command(TABLE_READ, CURVE_LAST, 32'd0);
    ring_read(ADDRESS_TBL_RDATA_LO, point);
    if (point !== BLER)
      fail($sformatf("curve point 63 reads %04h, written %04h", point, BLER));
    write_carrier(16'hFFFF, 16'hFFFF);
    apply();
    expect_status(STATUS_APPLIED, "after the first apply");
    indications.delete();
    traffic_on = 1'b1;
    wait_indications(3, "after the first apply");
    traffic_on = 1'b0;
    if (indications.size() > 0 && indications[0][15:8] != 8'd0)
      fail($sformatf("first indication after rst_n counts %0d, expected 0", indications[0][15:8]));
    foreach (indications[i])
      if (indications[i][3:0] != KIND_IN_SYNC)
        fail($sformatf("indication %08h is not in-sync", indications[i]));
  endtask

  // Single-domain resets after a clean power-up
  // During traffic the reset falls at a random time among the symbols. During an apply the streams are
  // idle, carrier 0 is rewritten to send out-of-sync only, and the reset is asserted 0 to 90 ns after
  // the APPLY frame starts. The ring side raises the request about 50 ns in, so the reset meets every
  // step of the handshake, and ring_rst_n also the frame itself.
  task automatic reset_clk_side();
    if (during == "traffic") begin
      traffic_on = 1'b1;
      wait_indications(2, "before rst_n");
      #(uniform(0.0, 200.0));
      closed_watch = 1'b1;
      pulse_rst(rst_cycles);
      quiet_armed = 1'b1;
      repeat (12)
        @(posedge ring_clk);
      expect_status(STATUS_BLOCKED, "after rst_n during traffic");
      repeat (800)
        @(posedge clk);
      traffic_on = 1'b0;
      repeat (300)
        @(posedge clk);
      expect_status(STATUS_BLOCKED, "after symbols that followed rst_n");
      closed_watch = 1'b0;
      quiet_armed = 1'b0;
      apply();
      expect_status(STATUS_APPLIED, "after the apply that follows rst_n");
      indications.delete();
      traffic_on = 1'b1;
      wait_indications(2, "after the apply that follows rst_n");
      traffic_on = 1'b0;
      if (indications.size() > 0 && indications[0][15:8] != 8'd0)
        fail($sformatf("first indication after rst_n counts %0d, expected 0", indications[0][15:8]));
    end else begin
      logic [15:0] status;
      write_carrier(16'h0000, 16'h0000);
      fork
        ring_write(ADDRESS_APPLY, 16'd1);
        begin
          #(uniform(0.0, 90.0));
          closed_watch = 1'b1;
          pulse_rst(rst_cycles);
        end
      join
      repeat (12)
        @(posedge ring_clk);
      wait_apply_done();
      ring_read(ADDRESS_STATUS, status);
      $display("%0.3f ns: STATUS %04h after rst_n during an apply", $realtime, status);
      indications.delete();
      traffic_on = 1'b1;
      repeat (800)
        @(posedge clk);
      traffic_on = 1'b0;
      repeat (300)
        @(posedge clk);
      if (status == STATUS_BLOCKED) begin
        // The apply was lost with the reset and must not come back by itself
        if (indications.size() > 0)
          fail($sformatf("indication %08h after rst_n left the tables blocked", indications[0]));
        expect_status(STATUS_BLOCKED, "after symbols that followed rst_n");
      end else if (status == STATUS_APPLIED) begin
        // The apply landed after the reset, with the new thresholds
        if (indications.size() == 0)
          fail("no indication, though STATUS showed the apply done");
        foreach (indications[i])
          if (indications[i][3:0] != KIND_OUT_OF_SYNC)
            fail($sformatf("indication %08h is not out-of-sync after the apply", indications[i]));
      end else begin
        fail($sformatf("STATUS %04h after rst_n during an apply, expected %04h or %04h", status, STATUS_BLOCKED,
                       STATUS_APPLIED));
      end
      closed_watch = 1'b0;
    end
  endtask

  // ring_rst_n alone leaves the clk side as it was: the applied configuration, the open tables and
  // the flow of indications
  task automatic reset_ring_side();
    logic [15:0] value;
    if (during == "traffic") begin
      traffic_on = 1'b1;
      wait_indications(2, "before ring_rst_n");
      #(uniform(0.0, 200.0));
      pulse_ring_rst(ring_cycles);
      repeat (12)
        @(posedge ring_clk);
      wait_indications(3, "after ring_rst_n during traffic");
      traffic_on = 1'b0;
      repeat (300)
        @(posedge clk);
      foreach (indications[i]) begin
        if (indications[i][3:0] != KIND_IN_SYNC)
          fail($sformatf("indication %08h is not in-sync", indications[i]));
        if (i > 0 && indications[i][15:8] != indications[i-1][15:8] + 8'd1)
          fail($sformatf("indication %08h follows %08h: a count was skipped or restarted", indications[i],
                         indications[i-1]));
      end
      expect_status(STATUS_APPLIED, "after ring_rst_n during traffic");
    end else begin
      write_carrier(16'h0000, 16'h0000);
      fork
        ring_write(ADDRESS_APPLY, 16'd1);
        begin
          #(uniform(0.0, 90.0));
          pulse_ring_rst(ring_cycles);
        end
      join
      repeat (12)
        @(posedge ring_clk);
      wait_apply_done();
      expect_status(STATUS_APPLIED, "after ring_rst_n during an apply");
      indications.delete();
      traffic_on = 1'b1;
      wait_indications(3, "after ring_rst_n during an apply");
      traffic_on = 1'b0;
      repeat (300)
        @(posedge clk);
      // Either configuration may be in force, but one alone, all the time
      foreach (indications[i])
        if (indications[i][3:0] != indications[0][3:0])
          fail($sformatf("indication %08h after %08h: the configuration changed without an apply", indications[i],
                         indications[0]));
      if (indications.size() > 0)
        $display("%0.3f ns: the %s configuration is in force", $realtime,
                 indications[0][3:0] == KIND_IN_SYNC ? "old" : "new");
    end
    ring_read(CARRIER_0 + FIELD_ENABLE, value);
    if (value !== 16'd0)
      fail($sformatf("ENABLE of carrier 0 reads %04h after ring_rst_n, expected its reset value 0", value));
    ring_read(CARRIER_0 + FIELD_NPRB, value);
    if (value !== 16'd273)
      fail($sformatf("NPRB of carrier 0 reads %0d after ring_rst_n, expected its reset value 273", value));
  endtask

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("during=%s", during));
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("ring_cycles=%d", ring_cycles));
    void'($value$plusargs("late=%d", late_cycles));
    apply_early = $test$plusargs("apply_early");
    write_early = $test$plusargs("write_early");
    $display("case %s, clk %0d ps, rst_n %0d clk cycles, ring_rst_n %0d ring_clk cycles", test_case, clk_ps,
             rst_cycles, ring_cycles);

    power_up();
    check_power_up();
    check_first_apply();
    if (test_case == "clk_reset")
      reset_clk_side();
    else if (test_case == "ring_reset")
      reset_ring_side();

    if (errors == 0)
      $display("POWER-UP PASS");
    else
      $display("POWER-UP FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $display("POWER-UP FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
