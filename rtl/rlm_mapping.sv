// Mapping from per-RE SINRs to a BLER per symbol.
// Each lane result gives two terms exp(-SINR/beta) in Q1.11, computed one port per cycle
// as 2^-y with y = SINR/beta log2(e), and summed in a split accumulator whose loop is a
// 12-bit add. When the last term of a symbol arrives, the sum and count are copied and a
// close sequence takes log2 of sum, count, beta and the log ratio, forms the curve position
// in half-dB steps and interpolates between two curve points, while the next symbol is summed.

module rlm_mapping
  import rlm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        collar_rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [19:0] in_sinr0,
  input  logic [19:0] in_sinr1,
  input  re_tag_t     in_tag,

  output logic        sym_valid,
  output logic [1:0]  sym_carrier,
  output logic [15:0] sym_bler,

  input  logic        tbl_start,
  input  logic        tbl_write,
  input  logic        tbl_select,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata,

  input  logic        bist_active,
  input  logic        bist_start,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail
);

  localparam logic [15:0] LOG2E = 16'd47274;
  localparam logic [12:0] GAIN = 13'd6165;
  localparam logic signed [23:0] LOG_OFFSET = 24'sd1607517;
  localparam logic [20:0] LOG_ELEVEN = 21'd720896;
  localparam logic signed [17:0] POSITION_OFFSET = 18'sd40960;
  localparam logic signed [17:0] POSITION_TOP = 18'sd64512;

  // Datapath clock
  logic gated_clk;
  logic datapath_busy;
  logic datapath_enable;

  rlm_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Input register
  logic        input_valid;
  logic [19:0] input_sinr0;
  logic [19:0] input_sinr1;
  re_tag_t     input_tag;
  logic        symbol_start;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      input_sinr0 <= in_sinr0;
      input_sinr1 <= in_sinr1;
      input_tag <= in_tag;
    end
  end

  // The first result of a symbol reads the beta word
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      symbol_start <= 1'b1;
    end else if (input_valid) begin
      symbol_start <= input_tag.last;
    end
  end

  logic beta_read;

  assign beta_read = input_valid & symbol_start;

  // Hold register, read by both port slots
  logic        hold_valid;
  logic        hold_first;
  logic [19:0] hold_sinr0;
  logic [19:0] hold_sinr1;
  re_tag_t     hold_tag;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (input_valid) begin
      hold_first <= symbol_start;
      hold_sinr0 <= input_sinr0;
      hold_sinr1 <= input_sinr1;
      hold_tag <= input_tag;
    end
  end

  // Beta word of the symbol in work
  logic [31:0] beta_rdata;
  logic [31:0] beta_word;

  always_ff @(posedge gated_clk) begin
    if (hold_valid && hold_first) begin
      beta_word <= beta_rdata;
    end
  end

  // Port slots
  logic slot_first;
  logic slot_second;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_first <= 1'b0;
      slot_second <= 1'b0;
    end else begin
      slot_first <= hold_valid;
      slot_second <= slot_first;
    end
  end

  // Symbol fields kept for the close sequence
  logic [15:0] symbol_beta;
  logic [1:0]  symbol_carrier;
  logic [1:0]  symbol_curve;

  always_ff @(posedge gated_clk) begin
    if (slot_second && hold_tag.last && !hold_tag.drop) begin
      symbol_beta <= beta_word[15:0];
      symbol_carrier <= hold_tag.carrier;
      symbol_curve <= hold_tag.curve;
    end
  end

  // Port SINR for the multiplier, picked a cycle ahead of its slot
  logic [19:0] operand;

  always_ff @(posedge gated_clk) begin
    if (hold_valid) begin
      operand <= hold_sinr0;
    end else if (slot_first) begin
      operand <= hold_sinr1;
    end
  end

  // SINR times 1/beta in two halves
  logic        product_valid;
  logic        product_last;
  logic        product_drop;
  logic [25:0] product_high;
  logic [25:0] product_low;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= slot_first | slot_second;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_last <= slot_second & hold_tag.last;
    product_drop <= hold_tag.drop;
    product_high <= operand[19:10] * beta_word[31:16];
    product_low <= operand[9:0] * beta_word[31:16];
  end

  // x = SINR/beta as U4.12
  logic [35:0] ratio_sum;
  logic        ratio_valid;
  logic        ratio_last;
  logic        ratio_drop;
  logic [15:0] ratio;

  assign ratio_sum = {product_high, 10'd0} + {10'd0, product_low} + 36'd2048;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ratio_valid <= 1'b0;
    end else begin
      ratio_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    ratio_last <= product_last;
    ratio_drop <= product_drop;
    if (ratio_sum[35:28] != 8'd0) begin
      ratio <= 16'hffff;
    end else begin
      ratio <= ratio_sum[27:12];
    end
  end

  // y = x log2(e) as U5.12
  logic [31:0] power_product;
  logic        power_valid;
  logic        power_last;
  logic        power_drop;
  logic [16:0] power;

  assign power_product = ratio * LOG2E + 32'd16384;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= ratio_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    power_last <= ratio_last;
    power_drop <= ratio_drop;
    power <= power_product[31:15];
  end

  // 2^-f from 32 segments
  logic [14:0] exp_base;
  logic [8:0]  exp_delta;
  logic [15:0] exp_step_product;
  logic        mantissa_valid;
  logic        mantissa_last;
  logic        mantissa_drop;
  logic [14:0] mantissa;
  logic [4:0]  mantissa_exponent;

  always_comb begin
    case (power[11:7])
      5'd0: begin
        exp_base = 15'd16384;
        exp_delta = 9'd351;
      end
      5'd1: begin
        exp_base = 15'd16033;
        exp_delta = 9'd344;
      end
      5'd2: begin
        exp_base = 15'd15689;
        exp_delta = 9'd336;
      end
      5'd3: begin
        exp_base = 15'd15353;
        exp_delta = 9'd329;
      end
      5'd4: begin
        exp_base = 15'd15024;
        exp_delta = 9'd322;
      end
      5'd5: begin
        exp_base = 15'd14702;
        exp_delta = 9'd315;
      end
      5'd6: begin
        exp_base = 15'd14387;
        exp_delta = 9'd308;
      end
      5'd7: begin
        exp_base = 15'd14079;
        exp_delta = 9'd302;
      end
      5'd8: begin
        exp_base = 15'd13777;
        exp_delta = 9'd295;
      end
      5'd9: begin
        exp_base = 15'd13482;
        exp_delta = 9'd289;
      end
      5'd10: begin
        exp_base = 15'd13193;
        exp_delta = 9'd283;
      end
      5'd11: begin
        exp_base = 15'd12910;
        exp_delta = 9'd276;
      end
      5'd12: begin
        exp_base = 15'd12634;
        exp_delta = 9'd271;
      end
      5'd13: begin
        exp_base = 15'd12363;
        exp_delta = 9'd265;
      end
      5'd14: begin
        exp_base = 15'd12098;
        exp_delta = 9'd259;
      end
      5'd15: begin
        exp_base = 15'd11839;
        exp_delta = 9'd254;
      end
      5'd16: begin
        exp_base = 15'd11585;
        exp_delta = 9'd248;
      end
      5'd17: begin
        exp_base = 15'd11337;
        exp_delta = 9'd243;
      end
      5'd18: begin
        exp_base = 15'd11094;
        exp_delta = 9'd238;
      end
      5'd19: begin
        exp_base = 15'd10856;
        exp_delta = 9'd232;
      end
      5'd20: begin
        exp_base = 15'd10624;
        exp_delta = 9'd228;
      end
      5'd21: begin
        exp_base = 15'd10396;
        exp_delta = 9'd223;
      end
      5'd22: begin
        exp_base = 15'd10173;
        exp_delta = 9'd218;
      end
      5'd23: begin
        exp_base = 15'd9955;
        exp_delta = 9'd213;
      end
      5'd24: begin
        exp_base = 15'd9742;
        exp_delta = 9'd209;
      end
      5'd25: begin
        exp_base = 15'd9533;
        exp_delta = 9'd204;
      end
      5'd26: begin
        exp_base = 15'd9329;
        exp_delta = 9'd200;
      end
      5'd27: begin
        exp_base = 15'd9129;
        exp_delta = 9'd196;
      end
      5'd28: begin
        exp_base = 15'd8933;
        exp_delta = 9'd191;
      end
      5'd29: begin
        exp_base = 15'd8742;
        exp_delta = 9'd187;
      end
      5'd30: begin
        exp_base = 15'd8555;
        exp_delta = 9'd184;
      end
      5'd31: begin
        exp_base = 15'd8371;
        exp_delta = 9'd179;
      end
      default: begin
        exp_base = 15'd0;
        exp_delta = 9'd0;
      end
    endcase
  end

  assign exp_step_product = exp_delta * power[6:0] + 16'd64;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mantissa_valid <= 1'b0;
    end else begin
      mantissa_valid <= power_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    mantissa_last <= power_last;
    mantissa_drop <= power_drop;
    mantissa <= exp_base - 15'(exp_step_product[15:7]);
    mantissa_exponent <= power[16:12];
  end

  // Term in Q1.11
  logic [15:0] term_rounded;
  logic [15:0] term_shifted;
  logic        term_valid;
  logic        term_last;
  logic        term_drop;
  logic [11:0] term;

  assign term_rounded = {1'b0, mantissa} + (16'd4 << mantissa_exponent);
  assign term_shifted = term_rounded >> (mantissa_exponent + 5'd3);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= mantissa_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    term_last <= mantissa_last;
    term_drop <= mantissa_drop;
    if (mantissa_exponent >= 5'd13) begin
      term <= 12'd0;
    end else begin
      term <= term_shifted[11:0];
    end
  end

  // Split accumulator
  logic [12:0] low_sum;
  logic [11:0] sum_low;
  logic        sum_carry;
  logic [11:0] sum_high;
  logic [12:0] term_count;
  logic        close_start;
  logic [11:0] close_low;
  logic        close_carry;
  logic [11:0] close_high;
  logic [12:0] close_count;

  assign low_sum = {1'b0, sum_low} + {1'b0, term};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sum_low <= 12'd0;
      sum_carry <= 1'b0;
      sum_high <= 12'd0;
      term_count <= 13'd0;
    end else if (term_valid && term_last) begin
      sum_low <= 12'd0;
      sum_carry <= 1'b0;
      sum_high <= 12'd0;
      term_count <= 13'd0;
    end else if (term_valid) begin
      sum_low <= low_sum[11:0];
      sum_carry <= low_sum[12];
      sum_high <= sum_high + {11'd0, sum_carry};
      term_count <= term_count + 13'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      close_start <= 1'b0;
    end else begin
      close_start <= term_valid & term_last & ~term_drop;
    end
  end

  // A dropped symbol leaves the close registers alone, so a close in progress keeps its inputs
  always_ff @(posedge gated_clk) begin
    if (term_valid && term_last && !term_drop) begin
      close_low <= low_sum[11:0];
      close_carry <= low_sum[12];
      close_high <= sum_high + {11'd0, sum_carry};
      close_count <= term_count + 13'd1;
    end
  end

  // Close sequence
  logic       close_busy;
  logic [4:0] close_step;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      close_busy <= 1'b0;
      close_step <= 5'd0;
    end else if (close_start) begin
      close_busy <= 1'b1;
      close_step <= 5'd1;
    end else if (close_busy) begin
      close_busy <= close_step != 5'd18;
      close_step <= close_step + 5'd1;
    end
  end

  logic [23:0] total;
  logic        total_zero;
  logic        beta_zero;

  always_ff @(posedge gated_clk) begin
    if (close_start) begin
      total <= {close_high + {11'd0, close_carry}, close_low};
      total_zero <= close_high == 12'd0 && !close_carry && close_low == 12'd0;
      beta_zero <= symbol_beta == 16'd0;
    end
  end

  // log2 in three stages: normalize, segment, add
  logic [23:0] log_input;
  logic [4:0]  log_exponent;
  logic [23:0] log_normal;
  logic [4:0]  log_a_exponent;
  logic [15:0] log_a_bits;
  logic [15:0] log_base;
  logic [10:0] log_delta;
  logic [4:0]  log_b_exponent;
  logic [15:0] log_b_base;
  logic [20:0] log_b_product;
  logic [20:0] log_result;
  logic [23:0] margin;

  always_comb begin
    case (close_step)
      5'd1: log_input = total;
      5'd2: log_input = {11'd0, close_count};
      5'd3: log_input = {8'd0, symbol_beta};
      default: log_input = margin;
    endcase
  end

  always_comb begin
    log_exponent = 5'd0;
    for (int bit_index = 1; bit_index < 24; bit_index++) begin
      if (log_input[bit_index]) begin
        log_exponent = 5'(bit_index);
      end
    end
  end

  assign log_normal = log_input << (5'd23 - log_exponent);

  always_ff @(posedge gated_clk) begin
    log_a_exponent <= log_exponent;
    log_a_bits <= log_normal[22:7];
  end

  always_comb begin
    case (log_a_bits[15:10])
      6'd0: begin
        log_base = 16'd0;
        log_delta = 11'd1466;
      end
      6'd1: begin
        log_base = 16'd1466;
        log_delta = 11'd1443;
      end
      6'd2: begin
        log_base = 16'd2909;
        log_delta = 11'd1422;
      end
      6'd3: begin
        log_base = 16'd4331;
        log_delta = 11'd1401;
      end
      6'd4: begin
        log_base = 16'd5732;
        log_delta = 11'd1380;
      end
      6'd5: begin
        log_base = 16'd7112;
        log_delta = 11'd1361;
      end
      6'd6: begin
        log_base = 16'd8473;
        log_delta = 11'd1341;
      end
      6'd7: begin
        log_base = 16'd9814;
        log_delta = 11'd1322;
      end
      6'd8: begin
        log_base = 16'd11136;
        log_delta = 11'd1304;
      end
      6'd9: begin
        log_base = 16'd12440;
        log_delta = 11'd1287;
      end
      6'd10: begin
        log_base = 16'd13727;
        log_delta = 11'd1269;
      end
      6'd11: begin
        log_base = 16'd14996;
        log_delta = 11'd1252;
      end
      6'd12: begin
        log_base = 16'd16248;
        log_delta = 11'd1236;
      end
      6'd13: begin
        log_base = 16'd17484;
        log_delta = 11'd1220;
      end
      6'd14: begin
        log_base = 16'd18704;
        log_delta = 11'd1205;
      end
      6'd15: begin
        log_base = 16'd19909;
        log_delta = 11'd1189;
      end
      6'd16: begin
        log_base = 16'd21098;
        log_delta = 11'd1174;
      end
      6'd17: begin
        log_base = 16'd22272;
        log_delta = 11'd1161;
      end
      6'd18: begin
        log_base = 16'd23433;
        log_delta = 11'd1146;
      end
      6'd19: begin
        log_base = 16'd24579;
        log_delta = 11'd1132;
      end
      6'd20: begin
        log_base = 16'd25711;
        log_delta = 11'd1119;
      end
      6'd21: begin
        log_base = 16'd26830;
        log_delta = 11'd1106;
      end
      6'd22: begin
        log_base = 16'd27936;
        log_delta = 11'd1093;
      end
      6'd23: begin
        log_base = 16'd29029;
        log_delta = 11'd1080;
      end
      6'd24: begin
        log_base = 16'd30109;
        log_delta = 11'd1069;
      end
      6'd25: begin
        log_base = 16'd31178;
        log_delta = 11'd1056;
      end
      6'd26: begin
        log_base = 16'd32234;
        log_delta = 11'd1045;
      end
      6'd27: begin
        log_base = 16'd33279;
        log_delta = 11'd1033;
      end
      6'd28: begin
        log_base = 16'd34312;
        log_delta = 11'd1022;
      end
      6'd29: begin
        log_base = 16'd35334;
        log_delta = 11'd1012;
      end
      6'd30: begin
        log_base = 16'd36346;
        log_delta = 11'd1000;
      end
      6'd31: begin
        log_base = 16'd37346;
        log_delta = 11'd990;
      end
      6'd32: begin
        log_base = 16'd38336;
        log_delta = 11'd980;
      end
      6'd33: begin
        log_base = 16'd39316;
        log_delta = 11'd970;
      end
      6'd34: begin
        log_base = 16'd40286;
        log_delta = 11'd960;
      end
      6'd35: begin
        log_base = 16'd41246;
        log_delta = 11'd950;
      end
      6'd36: begin
        log_base = 16'd42196;
        log_delta = 11'd941;
      end
      6'd37: begin
        log_base = 16'd43137;
        log_delta = 11'd931;
      end
      6'd38: begin
        log_base = 16'd44068;
        log_delta = 11'd922;
      end
      6'd39: begin
        log_base = 16'd44990;
        log_delta = 11'd914;
      end
      6'd40: begin
        log_base = 16'd45904;
        log_delta = 11'd905;
      end
      6'd41: begin
        log_base = 16'd46809;
        log_delta = 11'd896;
      end
      6'd42: begin
        log_base = 16'd47705;
        log_delta = 11'd888;
      end
      6'd43: begin
        log_base = 16'd48593;
        log_delta = 11'd879;
      end
      6'd44: begin
        log_base = 16'd49472;
        log_delta = 11'd872;
      end
      6'd45: begin
        log_base = 16'd50344;
        log_delta = 11'd863;
      end
      6'd46: begin
        log_base = 16'd51207;
        log_delta = 11'd856;
      end
      6'd47: begin
        log_base = 16'd52063;
        log_delta = 11'd848;
      end
      6'd48: begin
        log_base = 16'd52911;
        log_delta = 11'd840;
      end
      6'd49: begin
        log_base = 16'd53751;
        log_delta = 11'd833;
      end
      6'd50: begin
        log_base = 16'd54584;
        log_delta = 11'd826;
      end
      6'd51: begin
        log_base = 16'd55410;
        log_delta = 11'd819;
      end
      6'd52: begin
        log_base = 16'd56229;
        log_delta = 11'd811;
      end
      6'd53: begin
        log_base = 16'd57040;
        log_delta = 11'd805;
      end
      6'd54: begin
        log_base = 16'd57845;
        log_delta = 11'd798;
      end
      6'd55: begin
        log_base = 16'd58643;
        log_delta = 11'd791;
      end
      6'd56: begin
        log_base = 16'd59434;
        log_delta = 11'd785;
      end
      6'd57: begin
        log_base = 16'd60219;
        log_delta = 11'd778;
      end
      6'd58: begin
        log_base = 16'd60997;
        log_delta = 11'd772;
      end
      6'd59: begin
        log_base = 16'd61769;
        log_delta = 11'd765;
      end
      6'd60: begin
        log_base = 16'd62534;
        log_delta = 11'd760;
      end
      6'd61: begin
        log_base = 16'd63294;
        log_delta = 11'd753;
      end
      6'd62: begin
        log_base = 16'd64047;
        log_delta = 11'd747;
      end
      6'd63: begin
        log_base = 16'd64794;
        log_delta = 11'd742;
      end
      default: begin
        log_base = 16'd0;
        log_delta = 11'd0;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    log_b_exponent <= log_a_exponent;
    log_b_base <= log_base;
    log_b_product <= log_delta * log_a_bits[9:0] + 21'd512;
  end

  always_ff @(posedge gated_clk) begin
    log_result <= {log_b_exponent, 16'd0} + {5'd0, log_b_base} + {10'd0, log_b_product[20:10]};
  end

  // L = log2(2048 count / total), then z = log2(SINR_eff) in Q4.12
  logic [20:0]        log_total;
  logic [20:0]        log_beta;
  logic signed [23:0] margin_sum;
  logic               margin_low;
  logic signed [23:0] z_sum;
  logic signed [15:0] z;

  assign margin_sum = $signed({3'd0, log_result}) + $signed({3'd0, LOG_ELEVEN}) - $signed({3'd0, log_total});
  assign z_sum = $signed({3'd0, log_beta}) + $signed({3'd0, log_result}) - LOG_OFFSET;

  always_ff @(posedge gated_clk) begin
    if (close_step == 5'd4) begin
      log_total <= log_result;
    end
    if (close_step == 5'd5) begin
      margin <= margin_sum;
      margin_low <= margin_sum <= 24'sd0;
    end
    if (close_step == 5'd6) begin
      log_beta <= log_result;
    end
    if (close_step == 5'd9) begin
      if ($signed(z_sum[23:4]) > 20'sd32767) begin
        z <= 16'sd32767;
      end else if ($signed(z_sum[23:4]) < -20'sd32768) begin
        z <= -16'sd32768;
      end else begin
        z <= z_sum[19:4];
      end
    end
  end

  // Curve position in Q.10 points
  logic signed [28:0] gain_product;
  logic signed [17:0] position;
  logic [5:0]         point;
  logic [5:0]         next_point;
  logic [9:0]         point_fraction;

  assign position = POSITION_OFFSET + 18'(((gain_product + 29'sd2048) >>> 12));

  always_ff @(posedge gated_clk) begin
    gain_product <= z * $signed({1'b0, GAIN});
  end

  always_ff @(posedge gated_clk) begin
    if (close_step == 5'd11) begin
      if (total_zero) begin
        point <= 6'd63;
        next_point <= 6'd63;
        point_fraction <= 10'd0;
      end else if (beta_zero || margin_low || position < 18'sd0) begin
        point <= 6'd0;
        next_point <= 6'd0;
        point_fraction <= 10'd0;
      end else if (position >= POSITION_TOP) begin
        point <= 6'd63;
        next_point <= 6'd63;
        point_fraction <= 10'd0;
      end else begin
        point <= position[15:10];
        next_point <= position[15:10] + 6'd1;
        point_fraction <= position[9:0];
      end
    end
  end

  // Curve reads at steps 13 and 14
  logic        curve_read;
  logic [7:0]  curve_address;
  logic [31:0] curve_rdata;
  logic [15:0] low_value;
  logic [15:0] high_value;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      curve_read <= 1'b0;
    end else begin
      curve_read <= close_step == 5'd12 || close_step == 5'd13;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (close_step == 5'd12) begin
      curve_address <= {symbol_curve, point};
    end else if (close_step == 5'd13) begin
      curve_address <= {symbol_curve, next_point};
    end
    if (close_step == 5'd14) begin
      low_value <= curve_rdata[15:0];
    end
    if (close_step == 5'd15) begin
      high_value <= curve_rdata[15:0];
    end
  end

  // Interpolation
  logic signed [16:0] step_difference;
  logic signed [26:0] step_product;
  logic signed [26:0] step_rounded;

  assign step_rounded = (step_product + 27'sd512) >>> 10;

  always_ff @(posedge gated_clk) begin
    step_difference <= $signed({1'b0, high_value}) - $signed({1'b0, low_value});
    step_product <= step_difference * $signed({1'b0, point_fraction});
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= close_step == 5'd18;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (close_step == 5'd18) begin
      sym_bler <= low_value + step_rounded[15:0];
      sym_carrier <= symbol_carrier;
    end
  end

  // Clock enable
  assign datapath_busy = input_valid | hold_valid | slot_first | slot_second | product_valid | ratio_valid
                       | power_valid | mantissa_valid | term_valid | close_start | close_busy | sym_valid;
  assign datapath_enable = !rst_n || in_valid || datapath_busy;

  // Table access from the register file, after the mapping reads
  logic        access_pending;
  logic        access_write;
  logic        access_select;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        beta_access;
  logic        curve_access;
  logic        access_issued;
  logic        access_issued_write;
  logic        access_issued_select;

  assign beta_access = access_pending & !access_select & !beta_read;
  assign curve_access = access_pending & access_select & !curve_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (tbl_start) begin
      access_pending <= 1'b1;
    end else if (beta_access || curve_access) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_start) begin
      access_write <= tbl_write;
      access_select <= tbl_select;
      access_address <= tbl_addr;
      access_data <= tbl_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_issued <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      access_issued <= beta_access | curve_access;
      tbl_done <= access_issued;
    end
  end

  always_ff @(posedge clk) begin
    access_issued_write <= access_write;
    access_issued_select <= access_select;
    if (access_issued && !access_issued_write) begin
      tbl_rdata <= access_issued_select ? curve_rdata : beta_rdata;
    end
  end

  // Table macros
  rlm_sram_256x32 u_beta_table (
    .clk        (clk),
    .rst_n      (collar_rst_n),
    .scan_en    (scan_en),
    .ce         (beta_read | beta_access),
    .we         (beta_access & access_write),
    .addr       (beta_read ? input_tag.beta_index : access_address),
    .wdata      (access_data),
    .rdata      (beta_rdata),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0])
  );

  rlm_sram_256x32 u_curve_table (
    .clk        (clk),
    .rst_n      (collar_rst_n),
    .scan_en    (scan_en),
    .ce         (curve_read | curve_access),
    .we         (curve_access & access_write),
    .addr       (curve_read ? curve_address : access_address),
    .wdata      (access_data),
    .rdata      (curve_rdata),
    .bist_active(bist_active),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1])
  );

endmodule
