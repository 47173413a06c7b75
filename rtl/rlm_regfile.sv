// Ring-visible registers and their hand-over to clk. The registers live in
// ring_clk, so a ring read is answered in the pass-through. APPLY copies the
// carrier registers into a snapshot and sends it to clk with a four-phase
// request, and the clk side loads its shadow copy and pulses cfg_apply. A table
// command is a second four-phase request, whose clk side runs one access on
// the mapping unit's table port and holds the read data for the ring side.
// STATUS bits 0 and 1 are formed in ring_clk from the synchronized carrier
// bits, so every read sees each equal to the OR of its carrier bits. Bit 11,
// the sticky length fault, crosses through a synchronizer of its own and
// reads ANDed with bit 0. STATUS [15:12] reads the release's version. While
// ring_rst_n is asserted the clk side takes no request, since a ring domain that
// has not yet seen its reset can raise one from its power-up state.

module rlm_regfile
  import rlm_pkg::*;
(
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,
  input  logic                               reg_write,
  input  logic [15:0]                        reg_address,
  input  logic [15:0]                        reg_wdata,
  output logic [15:0]                        reg_rdata,
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               ring_rst_clk_n,
  output carrier_cfg_t [CARRIERS-1:0]        cfg,
  output logic                               cfg_apply,
  output logic                               tbl_start,
  output logic                               tbl_write,
  output logic                               tbl_select,
  output logic [7:0]                         tbl_addr,
  output logic [31:0]                        tbl_wdata,
  input  logic                               tbl_done,
  input  logic [31:0]                        tbl_rdata,
  input  logic [CARRIERS-1:0]                ev_framing_carrier,
  input  logic [CARRIERS-1:0]                ev_overflow_carrier,
  input  logic                               ev_length_fault,
  input  logic                               tables_blocked,
  input  logic [3:0]                         version
);

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_APPLY = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_TBL_ADDR = 16'h0003;
  localparam logic [15:0] ADDR_TBL_WDATA_LO = 16'h0004;
  localparam logic [15:0] ADDR_TBL_WDATA_HI = 16'h0005;
  localparam logic [15:0] ADDR_TBL_CMD = 16'h0006;
  localparam logic [15:0] ADDR_TBL_RDATA_LO = 16'h0007;
  localparam logic [15:0] ADDR_TBL_RDATA_HI = 16'h0008;
  localparam logic [15:0] ID_VALUE = 16'h524C;

  localparam logic [3:0] CARRIER_ENABLE = 4'd0;
  localparam logic [3:0] CARRIER_NPRB = 4'd1;
  localparam logic [3:0] CARRIER_BETA_INDEX = 4'd2;
  localparam logic [3:0] CARRIER_CURVE = 4'd3;
  localparam logic [3:0] CARRIER_SHIFTS = 4'd4;
  localparam logic [3:0] CARRIER_Q_OUT = 4'd5;
  localparam logic [3:0] CARRIER_Q_IN = 4'd6;
  localparam logic [3:0] CARRIER_PERIOD = 4'd7;

  localparam logic [15:0] TBL_CMD_READ = 16'd1;
  localparam logic [15:0] TBL_CMD_WRITE = 16'd2;

  // Qout 10% and Qin 2% BLER, 280 symbols (10 ms at 30 kHz)
  localparam carrier_cfg_t CFG_RESET = '{
    enable:     1'b0,
    nprb:       9'd273,
    beta_index: 8'd0,
    curve:      2'd0,
    slow_shift: 4'd6,
    fast_shift: 4'd3,
    q_out:      16'h1999,
    q_in:       16'h051F,
    period:     16'd280
  };

  // Ring side

  carrier_cfg_t [CARRIERS-1:0] cfg_live;
  carrier_cfg_t [CARRIERS-1:0] cfg_held;
  logic        tbl_select_reg;
  logic [7:0]  tbl_index_reg;
  logic [31:0] tbl_wdata_reg;
  logic [31:0] tbl_rdata_reg;
  logic        apply_req;
  logic        apply_pending;
  logic        tbl_req;
  logic        tbl_release;
  logic        tbl_held_select;
  logic [7:0]  tbl_held_index;
  logic [31:0] tbl_held_wdata;
  logic        tbl_held_write;
  logic        apply_ack_sync;
  logic        tbl_ack_sync;
  logic        length_sync;
  logic        unused_sync;
  logic        framing_summary;
  logic        overflow_summary;
  logic        length_read;
  logic [CARRIERS-1:0] framing_carrier_sync;
  logic [CARRIERS-1:0] overflow_carrier_sync;
  logic        blocked_sync;
  logic        apply_busy;
  logic        tbl_busy;
  logic        apply_command;
  logic        tbl_command;
  logic        carrier_space;
  logic [1:0]  carrier_index;
  logic [3:0]  carrier_field;

  // clk-side signals that cross to ring_clk
  logic        apply_ack;
  logic        tbl_ack;
  logic [31:0] tbl_rdata_held;
  logic        length_sticky;
  logic [CARRIERS-1:0] framing_carrier_sticky;
  logic [CARRIERS-1:0] overflow_carrier_sticky;

  // Bit 2 carries the length fault, and bit 1 is no longer used and tied low,
  // so each bit keeps its index and its flops keep their names.
  rlm_sync #(
    .WIDTH(5)
  ) u_ring_sync (
    .clk(ring_clk),
    .d  ({apply_ack, tbl_ack, length_sticky, 1'b0, tables_blocked}),
    .q  ({apply_ack_sync, tbl_ack_sync, length_sync, unused_sync, blocked_sync})
  );

  // The carrier bits cross through flops of their own, each with the lag of
  // the length fault.
  rlm_sync #(
    .WIDTH(2 * CARRIERS)
  ) u_ring_sync_carrier (
    .clk(ring_clk),
    .d  ({overflow_carrier_sticky, framing_carrier_sticky}),
    .q  ({overflow_carrier_sync, framing_carrier_sync})
  );

  // Address decode
  assign carrier_space = (reg_address[15:8] == 8'h01) && (reg_address[7:6] == 2'b00) && (reg_address[5:4] != 2'b11) && !reg_address[3];
  assign carrier_index = reg_address[5:4];
  assign carrier_field = reg_address[3:0];
  assign apply_command = reg_write && (reg_address == ADDR_APPLY) && reg_wdata[0];
  assign tbl_command = reg_write && (reg_address == ADDR_TBL_CMD) && ((reg_wdata == TBL_CMD_READ) || (reg_wdata == TBL_CMD_WRITE));

  // Carrier registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_live <= {CARRIERS{CFG_RESET}};
    end else if (reg_write && carrier_space) begin
      case (carrier_field)
        CARRIER_ENABLE:     cfg_live[carrier_index].enable <= reg_wdata[0];
        CARRIER_NPRB:       cfg_live[carrier_index].nprb <= reg_wdata[8:0];
        CARRIER_BETA_INDEX: cfg_live[carrier_index].beta_index <= reg_wdata[7:0];
        CARRIER_CURVE:      cfg_live[carrier_index].curve <= reg_wdata[1:0];
        CARRIER_SHIFTS: begin
          cfg_live[carrier_index].slow_shift <= reg_wdata[3:0];
          cfg_live[carrier_index].fast_shift <= reg_wdata[7:4];
        end
        CARRIER_Q_OUT:      cfg_live[carrier_index].q_out <= reg_wdata;
        CARRIER_Q_IN:       cfg_live[carrier_index].q_in <= reg_wdata;
        CARRIER_PERIOD:     cfg_live[carrier_index].period <= reg_wdata;
        default: ;
      endcase
    end
  end

  // Table registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tbl_select_reg <= 1'b0;
      tbl_index_reg <= '0;
      tbl_wdata_reg <= '0;
    end else if (reg_write) begin
      case (reg_address)
        ADDR_TBL_ADDR: begin
          tbl_select_reg <= reg_wdata[8];
          tbl_index_reg <= reg_wdata[7:0];
        end
        ADDR_TBL_WDATA_LO: tbl_wdata_reg[15:0] <= reg_wdata;
        ADDR_TBL_WDATA_HI: tbl_wdata_reg[31:16] <= reg_wdata;
        default: ;
      endcase
    end
  end

  // Apply request
  // A snapshot of the carrier registers is the held data, so the live
  // registers can be written at any time. An apply written while busy is
  // remembered and sent, with a new snapshot, once the previous one is done.
  assign apply_busy = apply_req | apply_ack_sync | apply_pending;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_req <= 1'b0;
      apply_pending <= 1'b0;
    end else if (apply_req) begin
      apply_req <= ~apply_ack_sync;
      apply_pending <= apply_pending | apply_command;
    end else if ((apply_command || apply_pending) && !apply_ack_sync) begin
      apply_req <= 1'b1;
      apply_pending <= 1'b0;
    end else begin
      apply_pending <= apply_pending | apply_command;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!apply_req && !apply_ack_sync && (apply_command || apply_pending)) begin
      cfg_held <= cfg_live;
    end
  end

  // Table request
  // The read data is taken when the acknowledge falls, which the clk side
  // holds off until the access is done. A command written while busy is
  // ignored.
  assign tbl_busy = tbl_req | tbl_release | tbl_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      tbl_req <= 1'b0;
      tbl_release <= 1'b0;
      tbl_rdata_reg <= '0;
    end else if (tbl_req) begin
      tbl_req <= ~tbl_ack_sync;
      tbl_release <= tbl_ack_sync;
    end else if (tbl_release) begin
      if (!tbl_ack_sync) begin
        tbl_release <= 1'b0;
        if (!tbl_held_write) begin
          tbl_rdata_reg <= tbl_rdata_held;
        end
      end
    end else if (tbl_command && !tbl_ack_sync) begin
      tbl_req <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!tbl_busy && tbl_command) begin
      tbl_held_select <= tbl_select_reg;
      tbl_held_index <= tbl_index_reg;
      tbl_held_wdata <= tbl_wdata_reg;
      tbl_held_write <= (reg_wdata == TBL_CMD_WRITE);
    end
  end

  // Read data
  // The summary bits are the OR of the carrier bits that the same read
  // returns, and the length fault reads only with a framing bit.
  carrier_cfg_t selected;

  assign framing_summary = |framing_carrier_sync;
  assign overflow_summary = |overflow_carrier_sync;
  assign length_read = length_sync & framing_summary;

  always_comb begin
    selected = cfg_live[0];
    for (int carrier = 1; carrier < CARRIERS; carrier++) begin
      if (carrier_index == 2'(carrier)) begin
        selected = cfg_live[carrier];
      end
    end
  end

  always_comb begin
    reg_rdata = '0;
    if (carrier_space) begin
      case (carrier_field)
        CARRIER_ENABLE:     reg_rdata = {15'd0, selected.enable};
        CARRIER_NPRB:       reg_rdata = {7'd0, selected.nprb};
        CARRIER_BETA_INDEX: reg_rdata = {8'd0, selected.beta_index};
        CARRIER_CURVE:      reg_rdata = {14'd0, selected.curve};
        CARRIER_SHIFTS:     reg_rdata = {8'd0, selected.fast_shift, selected.slow_shift};
        CARRIER_Q_OUT:      reg_rdata = selected.q_out;
        CARRIER_Q_IN:       reg_rdata = selected.q_in;
        CARRIER_PERIOD:     reg_rdata = selected.period;
        default: ;
      endcase
    end else begin
      case (reg_address)
        ADDR_ID:           reg_rdata = ID_VALUE;
        ADDR_APPLY:        reg_rdata = {15'd0, apply_busy};
        ADDR_STATUS:       reg_rdata = {version, length_read, overflow_carrier_sync, framing_carrier_sync, tbl_busy,
                                        apply_busy, blocked_sync, overflow_summary, framing_summary};
        ADDR_TBL_ADDR:     reg_rdata = {7'd0, tbl_select_reg, tbl_index_reg};
        ADDR_TBL_WDATA_LO: reg_rdata = tbl_wdata_reg[15:0];
        ADDR_TBL_WDATA_HI: reg_rdata = tbl_wdata_reg[31:16];
        ADDR_TBL_CMD:      reg_rdata = {15'd0, tbl_busy};
        ADDR_TBL_RDATA_LO: reg_rdata = tbl_rdata_reg[15:0];
        ADDR_TBL_RDATA_HI: reg_rdata = tbl_rdata_reg[31:16];
        default: ;
      endcase
    end
  end

  // clk side

  logic apply_req_sync;
  logic tbl_req_sync;
  logic tbl_waiting;

  rlm_sync #(
    .WIDTH(2)
  ) u_clk_sync (
    .clk(clk),
    .d  ({apply_req, tbl_req}),
    .q  ({apply_req_sync, tbl_req_sync})
  );

  // Shadow configuration
  // In reset, and while the ring reset is asserted, the acknowledges follow
  // their requests, so a request that is still high when either ends is taken
  // as already served.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_ack <= apply_req_sync;
      cfg <= {CARRIERS{CFG_RESET}};
      cfg_apply <= 1'b0;
    end else if (apply_req_sync && !apply_ack && ring_rst_clk_n) begin
      apply_ack <= 1'b1;
      cfg <= cfg_held;
      cfg_apply <= 1'b1;
    end else begin
      apply_ack <= apply_req_sync;
      cfg_apply <= 1'b0;
    end
  end

  // Table access
  // The acknowledge rises when the access starts and falls only after
  // tbl_done, so the ring side cannot send another command into a busy port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_ack <= tbl_req_sync;
      tbl_waiting <= 1'b0;
      tbl_start <= 1'b0;
    end else if (tbl_req_sync && !tbl_ack && ring_rst_clk_n) begin
      tbl_ack <= 1'b1;
      tbl_waiting <= 1'b1;
      tbl_start <= 1'b1;
    end else begin
      tbl_start <= 1'b0;
      if (tbl_waiting) begin
        tbl_waiting <= ~tbl_done;
      end else begin
        tbl_ack <= tbl_req_sync;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && ring_rst_clk_n && tbl_req_sync && !tbl_ack) begin
      tbl_write <= tbl_held_write;
      tbl_select <= tbl_held_select;
      tbl_addr <= tbl_held_index;
      tbl_wdata <= tbl_held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_waiting && tbl_done) begin
      tbl_rdata_held <= tbl_rdata;
    end
  end

  // Sticky events, cleared by an apply
  // Each carrier bit is set by its event and cleared by an apply, and an event
  // in the apply's cycle wins. The length fault is set the same way by a
  // length-fault drop, whose event comes in the same cycle as its carrier's
  // framing event, so the two are set and cleared together.
  logic [CARRIERS-1:0] framing_carrier_next;
  logic [CARRIERS-1:0] overflow_carrier_next;

  assign framing_carrier_next = ev_framing_carrier | (framing_carrier_sticky & ~{CARRIERS{cfg_apply}});
  assign overflow_carrier_next = ev_overflow_carrier | (overflow_carrier_sticky & ~{CARRIERS{cfg_apply}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_sticky <= 1'b0;
      framing_carrier_sticky <= '0;
      overflow_carrier_sticky <= '0;
    end else begin
      length_sticky <= ev_length_fault | (length_sticky & ~cfg_apply);
      framing_carrier_sticky <= framing_carrier_next;
      overflow_carrier_sticky <= overflow_carrier_next;
    end
  end

  // The length fault is set only with a framing bit once a reset has been
  // sampled (from a random power-up state they are unrelated until then).
  logic length_rule_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_rule_armed <= 1'b1;
    end
  end

  length_with_framing: assert property (@(posedge clk) length_rule_armed && rst_n |-> !length_sticky || |framing_carrier_sticky);

endmodule
