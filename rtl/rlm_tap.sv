// IEEE 1149.1 test access port: 16-state controller, 4-bit instruction
// register and the data registers IDCODE, BYPASS, BIST_START, BIST_STATUS and
// SCAN_CONFIG. Every flop is cleared asynchronously by trst_n, so the port
// reaches Test-Logic-Reset with tck stopped, and none of them is scanned.
// BIST start is a four-phase request to clk, and the BIST status is clk held
// data that is captured only while the synchronized done is high.

module rlm_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_req,
  input  logic        bist_ack,
  input  logic        bist_active,
  input  logic        status_done,
  input  logic        status_pass,
  input  logic [17:0] status_fail_map,
  input  logic [4:0]  status_first_fail,
  output logic        scan_mode,
  output logic [3:0]  version
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_SCAN_CONFIG = 4'b0110;
  localparam logic [27:0] IDCODE_PART = 28'hC5A_1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;
  logic [3:0] ir_shift;
  logic [3:0] ir;
  logic [31:0] dr_shift;
  logic scan_mode_q;
  logic bist_ack_sync;
  logic bist_active_sync;
  logic status_done_sync;
  logic busy;

  // Crossings from clk
  rlm_sync #(
    .WIDTH(3)
  ) u_clk_sync (
    .clk(tck),
    .d  ({bist_ack, bist_active, status_done}),
    .q  ({bist_ack_sync, bist_active_sync, status_done_sync})
  );

  // IDCODE version bits, which a metal-only release can change; STATUS [15:12]
  // reads them too
  rlm_version_ties u_version (
    .version(version)
  );

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Update registers take their value on the falling edge in the Update
  // states, as IEEE 1149.1 requires, so a start is not held back while tck
  // stops in Update-DR.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Data registers
  // One shift register serves every instruction. Its length is 32 bits for
  // IDCODE, 26 for BIST_STATUS and 1 otherwise, with tdi entering at the top
  // bit of that length.
  assign busy = bist_req | bist_ack_sync | bist_active_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= {version, IDCODE_PART};
        IR_BIST_START:  dr_shift <= {31'd0, busy};
        IR_BIST_STATUS: dr_shift <= status_done_sync ? {6'd0, status_first_fail, status_fail_map, status_pass, 1'b1, busy} : {31'd0, busy};
        IR_SCAN_CONFIG: dr_shift <= {31'd0, scan_mode_q};
        default:        dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift <= {6'd0, tdi, dr_shift[25:1]};
        default:        dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // BIST start request
  // An Update-DR with 1 while a request or a run is in progress is ignored.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
    end else if (bist_req) begin
      bist_req <= ~bist_ack_sync;
    end else if (state == UPDATE_DR && ir == IR_BIST_START && dr_shift[0] && !busy) begin
      bist_req <= 1'b1;
    end
  end

  // Scan configuration
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_mode_q <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_mode_q <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_SCAN_CONFIG) begin
      scan_mode_q <= dr_shift[0];
    end
  end

  // The SDC holds scan_mode by case analysis on this buffer's output.
  BUFx2_ASAP7_75t_R u_scan_mode_buf (
    .A(scan_mode_q),
    .Y(scan_mode)
  );

  // Test data out, launched on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
