// Covariance unit: turns one raw 4x4 entry R into W = L^-1 (R = L L^H) every 59 cycles.
// A step counter reads a fixed microcode that drives one multiply-accumulate pipeline with
// two real multipliers (operand select, two multiply stages, accumulate, shift and store), so
// a complex product takes one slot for each of its real and imaginary parts. We do a
// Cholesky factorization with a table-and-slope reciprocal square root per pivot, then
// invert the unit lower factor and scale its rows. The entry register holds R on entry
// and collects W in place, since each W term is written only after its R term is dead.

module rlm_cov_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_entry,
  input  logic [7:0] in_index,
  output logic out_valid,
  output logic [255:0] out_w,
  output logic [7:0] out_index
);

  // Microcode operations, where 0 is an idle slot
  localparam logic [3:0] OP_PIVOT_START = 4'd1;
  localparam logic [3:0] OP_PIVOT_TERM = 4'd2;
  localparam logic [3:0] OP_RSQRT = 4'd3;
  localparam logic [3:0] OP_SCALE_R = 4'd4;
  localparam logic [3:0] OP_RESIDUAL = 4'd5;
  localparam logic [3:0] OP_SCALE_A = 4'd6;
  localparam logic [3:0] OP_ELL = 4'd7;
  localparam logic [3:0] OP_INVERSE = 4'd8;
  localparam logic [3:0] OP_W_DIAG = 4'd9;
  localparam logic [3:0] OP_W_LOWER = 4'd10;

  // Lower terms, in the order of the entry word
  localparam logic [2:0] P10 = 3'd0;
  localparam logic [2:0] P20 = 3'd1;
  localparam logic [2:0] P21 = 3'd2;
  localparam logic [2:0] P30 = 3'd3;
  localparam logic [2:0] P31 = 3'd4;
  localparam logic [2:0] P32 = 3'd5;

  // Result destinations
  localparam logic [2:0] DEST_NONE = 3'd0;
  localparam logic [2:0] DEST_PIVOT = 3'd1;
  localparam logic [2:0] DEST_G = 3'd2;
  localparam logic [2:0] DEST_L = 3'd3;
  localparam logic [2:0] DEST_ELL = 3'd4;
  localparam logic [2:0] DEST_W_DIAG = 3'd5;
  localparam logic [2:0] DEST_W_LOWER = 3'd6;

  // Kinds of the C operand, which stage 1 scales and aligns
  localparam logic [1:0] C_ELL = 2'd0;
  localparam logic [1:0] C_OFFSET = 2'd1;
  localparam logic [1:0] C_LOWER = 2'd2;
  localparam logic [1:0] C_DIAGONAL = 2'd3;

  // Parts of a product: complex by real, or the real or imaginary part of complex by complex
  localparam logic [1:0] PART_SCALE = 2'd0;
  localparam logic [1:0] PART_REAL = 2'd1;
  localparam logic [1:0] PART_IMAG = 2'd2;

  localparam logic [5:0] LAST_STEP = 6'd57;

  typedef struct packed {
    logic [3:0] op;
    logic [1:0] part;
    logic [2:0] a;
    logic [2:0] b;
    logic [2:0] c;
    logic [1:0] col;
    logic first;
    logic last;
  } micro_t;

  // Microcode, one slot a step. A result can be read four slots after the slot that completes
  // it, and the slots of one accumulation follow without a gap. Step 47 overwrites ell31 only
  // after steps 42 and 43 have read it, and each W term is written after the last read of the
  // R term that it replaces.
  function automatic micro_t microcode(input logic [5:0] step);
    case (step)
      6'd0:  microcode = {OP_PIVOT_START, PART_SCALE, P10, P10, P10, 2'd0, 1'b1, 1'b1};
      6'd4:  microcode = {OP_RSQRT, PART_SCALE, P10, P10, P10, 2'd0, 1'b1, 1'b1};
      6'd8:  microcode = {OP_SCALE_R, PART_SCALE, P10, P10, P10, 2'd0, 1'b1, 1'b1};
      6'd9:  microcode = {OP_SCALE_R, PART_SCALE, P20, P10, P20, 2'd0, 1'b1, 1'b1};
      6'd10: microcode = {OP_SCALE_R, PART_SCALE, P30, P10, P30, 2'd0, 1'b1, 1'b1};
      6'd11: microcode = {OP_W_DIAG, PART_SCALE, P10, P10, P10, 2'd0, 1'b1, 1'b1};
      6'd12: microcode = {OP_PIVOT_TERM, PART_REAL, P10, P10, P10, 2'd1, 1'b1, 1'b1};
      6'd13: microcode = {OP_RESIDUAL, PART_REAL, P20, P10, P21, 2'd1, 1'b1, 1'b0};
      6'd14: microcode = {OP_RESIDUAL, PART_IMAG, P20, P10, P21, 2'd1, 1'b0, 1'b1};
      6'd15: microcode = {OP_RESIDUAL, PART_REAL, P30, P10, P31, 2'd1, 1'b1, 1'b0};
      6'd16: microcode = {OP_RESIDUAL, PART_IMAG, P30, P10, P31, 2'd1, 1'b0, 1'b1};
      6'd17: microcode = {OP_RSQRT, PART_SCALE, P10, P10, P10, 2'd1, 1'b1, 1'b1};
      6'd18: microcode = {OP_ELL, PART_SCALE, P20, P10, P20, 2'd0, 1'b1, 1'b1};
      6'd19: microcode = {OP_ELL, PART_SCALE, P10, P10, P10, 2'd0, 1'b1, 1'b1};
      6'd20: microcode = {OP_ELL, PART_SCALE, P30, P10, P30, 2'd0, 1'b1, 1'b1};
      6'd21: microcode = {OP_SCALE_A, PART_SCALE, P21, P10, P21, 2'd1, 1'b1, 1'b1};
      6'd22: microcode = {OP_SCALE_A, PART_SCALE, P31, P10, P31, 2'd1, 1'b1, 1'b1};
      6'd23: microcode = {OP_W_DIAG, PART_SCALE, P10, P10, P10, 2'd1, 1'b1, 1'b1};
      6'd24: microcode = {OP_PIVOT_TERM, PART_REAL, P20, P20, P10, 2'd2, 1'b1, 1'b0};
      6'd25: microcode = {OP_PIVOT_TERM, PART_REAL, P21, P21, P10, 2'd2, 1'b0, 1'b1};
      6'd26: microcode = {OP_RESIDUAL, PART_REAL, P30, P20, P32, 2'd2, 1'b1, 1'b0};
      6'd27: microcode = {OP_RESIDUAL, PART_IMAG, P30, P20, P32, 2'd2, 1'b0, 1'b0};
      6'd28: microcode = {OP_RESIDUAL, PART_REAL, P31, P21, P32, 2'd2, 1'b0, 1'b0};
      6'd29: microcode = {OP_RESIDUAL, PART_IMAG, P31, P21, P32, 2'd2, 1'b0, 1'b1};
      6'd30: microcode = {OP_RSQRT, PART_SCALE, P10, P10, P10, 2'd2, 1'b1, 1'b1};
      6'd31: microcode = {OP_ELL, PART_SCALE, P21, P10, P21, 2'd1, 1'b1, 1'b1};
      6'd32: microcode = {OP_ELL, PART_SCALE, P31, P10, P31, 2'd1, 1'b1, 1'b1};
      6'd33: microcode = {OP_W_LOWER, PART_SCALE, P10, P10, P10, 2'd1, 1'b1, 1'b1};
      6'd34: microcode = {OP_SCALE_A, PART_SCALE, P32, P10, P32, 2'd2, 1'b1, 1'b1};
      6'd35: microcode = {OP_INVERSE, PART_REAL, P21, P10, P20, 2'd0, 1'b1, 1'b0};
      6'd36: microcode = {OP_INVERSE, PART_IMAG, P21, P10, P20, 2'd0, 1'b0, 1'b1};
      6'd37: microcode = {OP_PIVOT_TERM, PART_REAL, P30, P30, P10, 2'd3, 1'b1, 1'b0};
      6'd38: microcode = {OP_PIVOT_TERM, PART_REAL, P31, P31, P10, 2'd3, 1'b0, 1'b0};
      6'd39: microcode = {OP_PIVOT_TERM, PART_REAL, P32, P32, P10, 2'd3, 1'b0, 1'b1};
      6'd40: microcode = {OP_ELL, PART_SCALE, P32, P10, P32, 2'd2, 1'b1, 1'b1};
      6'd41: microcode = {OP_W_DIAG, PART_SCALE, P10, P10, P10, 2'd2, 1'b1, 1'b1};
      6'd42: microcode = {OP_INVERSE, PART_REAL, P31, P10, P30, 2'd0, 1'b1, 1'b0};
      6'd43: microcode = {OP_INVERSE, PART_IMAG, P31, P10, P30, 2'd0, 1'b0, 1'b0};
      6'd44: microcode = {OP_INVERSE, PART_REAL, P32, P20, P30, 2'd0, 1'b0, 1'b0};
      6'd45: microcode = {OP_INVERSE, PART_IMAG, P32, P20, P30, 2'd0, 1'b0, 1'b1};
      6'd46: microcode = {OP_RSQRT, PART_SCALE, P10, P10, P10, 2'd3, 1'b1, 1'b1};
      6'd47: microcode = {OP_INVERSE, PART_REAL, P32, P21, P31, 2'd0, 1'b1, 1'b0};
      6'd48: microcode = {OP_INVERSE, PART_IMAG, P32, P21, P31, 2'd0, 1'b0, 1'b1};
      6'd49: microcode = {OP_W_LOWER, PART_SCALE, P21, P10, P21, 2'd2, 1'b1, 1'b1};
      6'd50: microcode = {OP_W_LOWER, PART_SCALE, P30, P10, P30, 2'd3, 1'b1, 1'b1};
      6'd51: microcode = {OP_W_LOWER, PART_SCALE, P32, P10, P32, 2'd3, 1'b1, 1'b1};
      6'd52: microcode = {OP_W_LOWER, PART_SCALE, P31, P10, P31, 2'd3, 1'b1, 1'b1};
      6'd53: microcode = {OP_W_LOWER, PART_SCALE, P20, P10, P20, 2'd2, 1'b1, 1'b1};
      6'd54: microcode = {OP_W_DIAG, PART_SCALE, P10, P10, P10, 2'd3, 1'b1, 1'b1};
      default: microcode = '0;
    endcase
  endfunction

  // Sequencer, with the microcode word of each step decoded a cycle ahead
  logic busy_q;
  logic [5:0] step_q;
  micro_t micro_q;
  logic out_valid_q;
  logic accept;

  assign accept = in_valid & ~busy_q;
  assign in_ready = ~busy_q;
  assign out_valid = out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= 6'd0;
      micro_q <= '0;
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= busy_q & (step_q == LAST_STEP);
      if (accept) begin
        busy_q <= 1'b1;
        step_q <= 6'd0;
        micro_q <= microcode(6'd0);
      end else if (busy_q) begin
        if (step_q == LAST_STEP) begin
          busy_q <= 1'b0;
        end
        step_q <= step_q + 6'd1;
        micro_q <= microcode(step_q + 6'd1);
      end
    end
  end

  // Datapath clock
  logic gated_clk;

  rlm_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (busy_q | accept | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Entry register, R in and W out
  logic [255:0] entry_q;
  logic [7:0] index_q;

  assign out_w = entry_q;
  assign out_index = index_q;

  // Stored factors
  logic signed [17:0] l_re_q [6];
  logic signed [17:0] l_im_q [6];
  logic signed [17:0] ell_re_q [6];
  logic signed [17:0] ell_im_q [6];
  logic [15:0] g_q [4];
  logic [2:0] k_q [4];
  logic [2:0] scale_q;
  logic [33:0] floor_q;
  logic [24:0] normal_q;

  // Input scale, the even shift that lifts the largest diagonal term to [2^14, 2^16)
  logic [15:0] diagonal [4];
  logic [15:0] diagonal_or;
  logic [2:0] scale;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      diagonal[i] = entry_q[16*i +: 16];
      if (diagonal[i][15:4] == 12'd0) begin
        diagonal[i] = 16'd16;
      end
    end
  end

  assign diagonal_or = diagonal[0] | diagonal[1] | diagonal[2] | diagonal[3];

  always_comb begin
    casez (diagonal_or[15:6])
      10'b1?????????: scale = 3'd0;
      10'b01????????: scale = 3'd0;
      10'b001???????: scale = 3'd1;
      10'b0001??????: scale = 3'd1;
      10'b00001?????: scale = 3'd2;
      10'b000001????: scale = 3'd2;
      10'b0000001???: scale = 3'd3;
      10'b00000001??: scale = 3'd3;
      10'b000000001?: scale = 3'd4;
      10'b0000000001: scale = 3'd4;
      default: scale = 3'd5;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (busy_q && step_q == 6'd0) begin
      scale_q <= scale;
    end
  end

  // Operands by index
  logic signed [17:0] l_a_re;
  logic signed [17:0] l_a_im;
  logic signed [17:0] l_b_re;
  logic signed [17:0] l_b_im;
  logic signed [17:0] ell_a_re;
  logic signed [17:0] ell_a_im;
  logic signed [17:0] ell_b_re;
  logic signed [17:0] ell_b_im;
  logic signed [17:0] ell_c_re;
  logic signed [17:0] ell_c_im;
  logic [31:0] lower_a;
  logic [31:0] lower_c;
  logic [15:0] diagonal_col;
  logic [15:0] g_col;
  logic [2:0] k_col;

  always_comb begin
    l_a_re = '0;
    l_a_im = '0;
    l_b_re = '0;
    l_b_im = '0;
    ell_a_re = '0;
    ell_a_im = '0;
    ell_b_re = '0;
    ell_b_im = '0;
    ell_c_re = '0;
    ell_c_im = '0;
    lower_a = '0;
    lower_c = '0;
    for (int m = 0; m < 6; m++) begin
      if (micro_q.a == 3'(m)) begin
        l_a_re = l_re_q[m];
        l_a_im = l_im_q[m];
        ell_a_re = ell_re_q[m];
        ell_a_im = ell_im_q[m];
        lower_a = entry_q[64 + 32*m +: 32];
      end
      if (micro_q.b == 3'(m)) begin
        l_b_re = l_re_q[m];
        l_b_im = l_im_q[m];
        ell_b_re = ell_re_q[m];
        ell_b_im = ell_im_q[m];
      end
      if (micro_q.c == 3'(m)) begin
        ell_c_re = ell_re_q[m];
        ell_c_im = ell_im_q[m];
        lower_c = entry_q[64 + 32*m +: 32];
      end
    end
  end

  assign diagonal_col = diagonal[micro_q.col];
  assign g_col = g_q[micro_q.col];
  assign k_col = k_q[micro_q.col];

  // Seed line lookup
  logic [6:0] table_index;
  logic [16:0] table_t;
  logic [15:0] table_offset;
  logic [8:0] table_slope;

  assign table_index = normal_q[24] ? {1'b1, normal_q[23:18]} : {1'b0, normal_q[22:17]};
  assign table_t = normal_q[24] ? normal_q[17:1] : normal_q[16:0];

  rlm_cov_rsqrt_table u_rsqrt_table (
    .index (table_index),
    .offset(table_offset),
    .slope (table_slope)
  );

  // Stage 0: operand select
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;
  logic signed [17:0] c_re;
  logic signed [17:0] c_im;
  logic [1:0] c_kind;
  logic sub;
  logic conj;
  logic [2:0] dest;
  logic [4:0] shift;

  always_comb begin
    a_re = '0;
    a_im = '0;
    b_re = '0;
    b_im = '0;
    c_re = '0;
    c_im = '0;
    c_kind = C_ELL;
    sub = 1'b0;
    conj = 1'b0;
    dest = DEST_NONE;
    shift = 5'd18;
    case (micro_q.op)
      OP_PIVOT_START: begin
        c_re = 18'(diagonal_col);
        c_kind = C_DIAGONAL;
        dest = DEST_PIVOT;
      end
      OP_PIVOT_TERM: begin
        a_re = l_a_re;
        a_im = l_a_im;
        b_re = l_b_re;
        b_im = l_b_im;
        c_re = 18'(diagonal_col);
        c_kind = C_DIAGONAL;
        sub = 1'b1;
        conj = 1'b1;
        dest = DEST_PIVOT;
      end
      OP_RSQRT: begin
        a_re = 18'(table_t);
        b_re = 18'(table_slope);
        c_re = 18'(table_offset);
        c_kind = C_OFFSET;
        sub = 1'b1;
        dest = DEST_G;
        shift = 5'd17;
      end
      OP_SCALE_R: begin
        a_re = 18'(signed'(lower_a[15:0]));
        a_im = 18'(signed'(lower_a[31:16]));
        b_re = 18'(g_col);
        dest = DEST_L;
        shift = 5'd8 + 5'(k_col) - 5'(2 * scale_q);
      end
      OP_RESIDUAL: begin
        a_re = l_a_re;
        a_im = l_a_im;
        b_re = l_b_re;
        b_im = l_b_im;
        c_re = 18'(signed'(lower_c[15:0]));
        c_im = 18'(signed'(lower_c[31:16]));
        c_kind = C_LOWER;
        sub = 1'b1;
        conj = 1'b1;
        dest = DEST_L;
      end
      OP_SCALE_A: begin
        a_re = l_a_re;
        a_im = l_a_im;
        b_re = 18'(g_col);
        dest = DEST_L;
        shift = 5'd8 + 5'(k_col);
      end
      OP_ELL: begin
        a_re = l_a_re;
        a_im = l_a_im;
        b_re = 18'(g_col);
        dest = DEST_ELL;
        shift = 5'd12 + 5'(k_col);
      end
      OP_INVERSE: begin
        a_re = ell_a_re;
        a_im = ell_a_im;
        b_re = ell_b_re;
        b_im = ell_b_im;
        c_re = ell_c_re;
        c_im = ell_c_im;
        sub = 1'b1;
        dest = DEST_ELL;
        shift = 5'd14;
      end
      OP_W_DIAG: begin
        a_re = 18'sd1;
        b_re = 18'(g_col);
        dest = DEST_W_DIAG;
        shift = 5'd1 + 5'(k_col) - 5'(scale_q);
      end
      OP_W_LOWER: begin
        a_re = ell_a_re;
        a_im = ell_a_im;
        b_re = 18'(g_col);
        sub = 1'b1;
        dest = DEST_W_LOWER;
        shift = 5'd15 + 5'(k_col) - 5'(scale_q);
      end
      default: begin
      end
    endcase
  end

  // Where each product goes and its sign, for a * b or a * conj(b), negated when subtracting.
  // The sign is taken on the B operand, so the accumulator adds plain rows.
  logic first_to_im;
  logic second_to_im;
  logic negate_first;
  logic negate_second;
  logic signed [17:0] b_first;
  logic signed [17:0] b_second;

  always_comb begin
    first_to_im = 1'b0;
    second_to_im = 1'b1;
    negate_first = sub;
    negate_second = sub;
    case (micro_q.part)
      PART_REAL: begin
        second_to_im = 1'b0;
        negate_second = conj ~^ sub;
      end
      PART_IMAG: begin
        first_to_im = 1'b1;
        negate_first = conj ^ sub;
      end
      default: begin
      end
    endcase
  end

  assign b_first = (micro_q.part == PART_IMAG) ? b_im : b_re;
  assign b_second = (micro_q.part == PART_REAL) ? b_im : b_re;

  // Stage 0 registers
  logic signed [17:0] a_re_s1;
  logic signed [17:0] a_im_s1;
  logic signed [17:0] b_first_s1;
  logic signed [17:0] b_second_s1;
  logic signed [17:0] c_re_s1;
  logic signed [17:0] c_im_s1;
  logic [1:0] c_kind_s1;
  logic first_s1;
  logic rounded_s1;
  logic first_to_im_s1;
  logic second_to_im_s1;
  logic [2:0] dest_s1;
  logic [4:0] shift_s1;
  logic [2:0] pair_s1;
  logic [1:0] col_s1;

  always_ff @(posedge gated_clk) begin
    a_re_s1 <= a_re;
    a_im_s1 <= a_im;
    b_first_s1 <= negate_first ? -b_first : b_first;
    b_second_s1 <= negate_second ? -b_second : b_second;
    c_re_s1 <= micro_q.first ? c_re : 18'sd0;
    c_im_s1 <= micro_q.first ? c_im : 18'sd0;
    c_kind_s1 <= c_kind;
    first_s1 <= micro_q.first;
    rounded_s1 <= (dest != DEST_NONE) && (dest != DEST_PIVOT);
    first_to_im_s1 <= first_to_im;
    second_to_im_s1 <= second_to_im;
    dest_s1 <= micro_q.last ? dest : DEST_NONE;
    shift_s1 <= shift;
    pair_s1 <= micro_q.c;
    col_s1 <= micro_q.col;
  end

  // Stage 1: C scaled and aligned to bit 14 of the accumulator
  function automatic logic signed [23:0] align_c(input logic signed [17:0] value, input logic [1:0] kind, input logic [2:0] amount);
    logic signed [27:0] wide;
    logic signed [17:0] scaled;
    wide = 28'(value) <<< (2 * amount);
    if (wide > 28'sd131071) begin
      scaled = 18'sd131071;
    end else if (wide < -28'sd131071) begin
      scaled = -18'sd131071;
    end else begin
      scaled = wide[17:0];
    end
    case (kind)
      C_ELL: align_c = 24'(value);
      C_OFFSET: align_c = 24'(value) <<< 3;
      default: align_c = 24'(scaled) <<< 4;
    endcase
  endfunction

  logic [15:0] diagonal_scaled;

  assign diagonal_scaled = c_re_s1[15:0] << (2 * scale_q);

  // The smallest pivot is 1/256 of the scaled diagonal, and never below 4 h-LSB^2.
  always_ff @(posedge gated_clk) begin
    if (first_s1 && c_kind_s1 == C_DIAGONAL) begin
      if (34'({diagonal_scaled, 10'd0}) > (34'd1 << (20 + 2 * scale_q))) begin
        floor_q <= 34'({diagonal_scaled, 10'd0});
      end else begin
        floor_q <= 34'd1 << (20 + 2 * scale_q);
      end
    end
  end

  // Stage 1: two products, each split at bit 9 of its B operand
  function automatic logic signed [26:0] product_high(input logic signed [17:0] a, input logic signed [17:0] b);
    product_high = 27'(a * signed'(b[17:9]));
  endfunction

  function automatic logic signed [26:0] product_low(input logic signed [17:0] a, input logic signed [17:0] b);
    product_low = 27'(a * signed'({1'b0, b[8:0]}));
  endfunction

  // The rounding half goes in with C at the first product of a group, so stage 3 only shifts and
  // saturates. It lies below the lowest bit of every C that comes with it, so an OR adds them.
  logic [20:0] half;

  assign half = (first_s1 && rounded_s1) ? (21'd1 << (shift_s1 - 5'd1)) : 21'd0;

  logic signed [26:0] first_high_s2;
  logic signed [26:0] first_low_s2;
  logic signed [26:0] second_high_s2;
  logic signed [26:0] second_low_s2;
  logic signed [23:0] c_re_s2;
  logic signed [23:0] c_im_s2;
  logic [20:0] half_s2;
  logic first_s2;
  logic first_to_im_s2;
  logic second_to_im_s2;
  logic [2:0] dest_s2;
  logic [4:0] shift_s2;
  logic [2:0] pair_s2;
  logic [1:0] col_s2;

  always_ff @(posedge gated_clk) begin
    first_high_s2 <= product_high(a_re_s1, b_first_s1);
    first_low_s2 <= product_low(a_re_s1, b_first_s1);
    second_high_s2 <= product_high(a_im_s1, b_second_s1);
    second_low_s2 <= product_low(a_im_s1, b_second_s1);
    c_re_s2 <= align_c(c_re_s1, c_kind_s1, scale_q);
    c_im_s2 <= align_c(c_im_s1, c_kind_s1, scale_q);
    half_s2 <= half;
    first_s2 <= first_s1;
    first_to_im_s2 <= first_to_im_s1;
    second_to_im_s2 <= second_to_im_s1;
    dest_s2 <= dest_s1;
    shift_s2 <= shift_s1;
    pair_s2 <= pair_s1;
    col_s2 <= col_s1;
  end

  // Stage 2: accumulate
  function automatic logic signed [39:0] product_row(input logic signed [26:0] value, input logic high, input logic used);
    logic signed [39:0] wide;
    wide = high ? (40'(value) <<< 9) : 40'(value);
    product_row = used ? wide : 40'sd0;
  endfunction

  logic signed [39:0] acc_re_q;
  logic signed [39:0] acc_im_q;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic [2:0] dest_s3;
  logic [4:0] shift_s3;
  logic [2:0] pair_s3;
  logic [1:0] col_s3;

  // The rounding half and C must not overlap. The check starts one edge after the first that
  // samples the reset asserted, and takes the reset as sampled at the edge, because from a random
  // power-up state the pipeline holds garbage until the reset has run the gated clock.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  c_half_apart: assert property (@(posedge gated_clk) reset_seen && rst_n && first_s2
                                 |-> (((40'(c_re_s2) <<< 14) & 40'(half_s2)) == 40'd0)
                                  && (((40'(c_im_s2) <<< 14) & 40'(half_s2)) == 40'd0));

  assign base_re = first_s2 ? ((40'(c_re_s2) <<< 14) | 40'(half_s2)) : acc_re_q;
  assign base_im = first_s2 ? ((40'(c_im_s2) <<< 14) | 40'(half_s2)) : acc_im_q;

  assign sum_re = base_re
                + product_row(first_high_s2, 1'b1, ~first_to_im_s2)
                + product_row(first_low_s2, 1'b0, ~first_to_im_s2)
                + product_row(second_high_s2, 1'b1, ~second_to_im_s2)
                + product_row(second_low_s2, 1'b0, ~second_to_im_s2);

  assign sum_im = base_im
                + product_row(first_high_s2, 1'b1, first_to_im_s2)
                + product_row(first_low_s2, 1'b0, first_to_im_s2)
                + product_row(second_high_s2, 1'b1, second_to_im_s2)
                + product_row(second_low_s2, 1'b0, second_to_im_s2);

  always_ff @(posedge gated_clk) begin
    acc_re_q <= sum_re;
    acc_im_q <= sum_im;
    dest_s3 <= dest_s2;
    shift_s3 <= shift_s2;
    pair_s3 <= pair_s2;
    col_s3 <= col_s2;
  end

  // Stage 3: shift, saturate and store
  function automatic logic signed [17:0] saturate_word(input logic signed [39:0] value, input logic [4:0] amount, input logic narrow);
    logic signed [39:0] shifted;
    shifted = value >>> amount;
    if (narrow) begin
      if (shifted > 40'sd32767) begin
        saturate_word = 18'sd32767;
      end else if (shifted < -40'sd32768) begin
        saturate_word = -18'sd32768;
      end else begin
        saturate_word = shifted[17:0];
      end
    end else begin
      if (shifted > 40'sd131071) begin
        saturate_word = 18'sd131071;
      end else if (shifted < -40'sd131071) begin
        saturate_word = -18'sd131071;
      end else begin
        saturate_word = shifted[17:0];
      end
    end
  endfunction

  logic narrow;
  logic signed [17:0] result_re;
  logic signed [17:0] result_im;

  assign narrow = (dest_s3 == DEST_W_DIAG) || (dest_s3 == DEST_W_LOWER);
  assign result_re = saturate_word(acc_re_q, shift_s3, narrow);
  assign result_im = saturate_word(acc_im_q, shift_s3, narrow);

  // While idle the datapath clock runs only on an accepted entry, so the load needs no in_valid.
  always_ff @(posedge gated_clk) begin
    if (!busy_q) begin
      entry_q <= in_entry;
      index_q <= in_index;
    end
    for (int i = 0; i < 4; i++) begin
      if (dest_s3 == DEST_W_DIAG && col_s3 == 2'(i)) begin
        entry_q[16*i +: 16] <= result_re[15:0];
      end
      if (dest_s3 == DEST_G && col_s3 == 2'(i)) begin
        g_q[i] <= result_re[15:0];
      end
    end
    for (int m = 0; m < 6; m++) begin
      if (dest_s3 == DEST_W_LOWER && pair_s3 == 3'(m)) begin
        entry_q[64 + 32*m +: 32] <= {result_im[15:0], result_re[15:0]};
      end
      if (dest_s3 == DEST_L && pair_s3 == 3'(m)) begin
        l_re_q[m] <= result_re;
        l_im_q[m] <= result_im;
      end
      if (dest_s3 == DEST_ELL && pair_s3 == 3'(m)) begin
        ell_re_q[m] <= result_re;
        ell_im_q[m] <= result_im;
      end
    end
  end

  // Pivot floor and normalization into [2^32, 2^34) by an even shift
  // A pivot is at most the scaled diagonal, below 2^16, so 34 bits of the accumulator hold it.
  logic [33:0] pivot;
  logic [2:0] pivot_zeros;
  logic [33:0] pivot_normal;

  always_comb begin
    if (acc_re_q < signed'({6'd0, floor_q})) begin
      pivot = floor_q;
    end else begin
      pivot = acc_re_q[33:0];
    end
  end

  always_comb begin
    casez (pivot[33:20])
      14'b1?????????????: pivot_zeros = 3'd0;
      14'b01????????????: pivot_zeros = 3'd0;
      14'b001???????????: pivot_zeros = 3'd1;
      14'b0001??????????: pivot_zeros = 3'd1;
      14'b00001?????????: pivot_zeros = 3'd2;
      14'b000001????????: pivot_zeros = 3'd2;
      14'b0000001???????: pivot_zeros = 3'd3;
      14'b00000001??????: pivot_zeros = 3'd3;
      14'b000000001?????: pivot_zeros = 3'd4;
      14'b0000000001????: pivot_zeros = 3'd4;
      14'b00000000001???: pivot_zeros = 3'd5;
      14'b000000000001??: pivot_zeros = 3'd5;
      default: pivot_zeros = 3'd6;
    endcase
  end

  assign pivot_normal = pivot << (2 * pivot_zeros);

  always_ff @(posedge gated_clk) begin
    if (dest_s3 == DEST_PIVOT) begin
      normal_q <= pivot_normal[33:9];
      k_q[col_s3] <= 3'd6 - pivot_zeros;
    end
  end

endmodule
