// SINR lane: post-MMSE SINR of both ports of one RE every 12 cycles
//
// An accepted RE walks a fixed 29-cycle schedule that a one-hot slot register
// steps through. Six multipliers whiten both ports in lockstep (y_p = W h_p,
// three per complex product), four form the Gram terms a, b and c pair by pair,
// and one shared multiplier squares the normalized c, runs the table and Newton
// reciprocal of 1 + b and then 1 + a, and scales |c|^2 by each. Every resource
// is busy for at most 12 cycles of an RE, so REs follow each other at that
// interval without stalls.

module rlm_sinr_lane
  import rlm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [191:0]  in_h,
  input  logic [255:0]  in_w,
  input  re_tag_t       in_tag,
  output logic          out_valid,
  output logic [19:0]   out_sinr0,
  output logic [19:0]   out_sinr1,
  output re_tag_t       out_tag
);

  localparam int LAST_SLOT = 29;

  // Clock gates
  logic [LAST_SLOT:1] slot;
  logic               lane_enable;
  logic               lane_clk;
  logic               operand_clk;
  logic               whitened_enable;
  logic               whitened_clk;
  logic               power_enable;
  logic               power_clk;
  logic               cross_enable;
  logic               cross_clk;
  logic               hold_clk;

  assign lane_enable = !rst_n || in_valid || (|slot);
  assign whitened_enable = slot[4] || slot[6] || slot[9] || slot[13];
  assign power_enable = slot[6] || slot[8] || slot[11] || slot[15];
  assign cross_enable = slot[7] || slot[9] || slot[12] || slot[16];

  rlm_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  rlm_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  rlm_clock_gate u_whitened_gate (
    .clk        (clk),
    .enable     (whitened_enable),
    .test_enable(scan_en),
    .gated_clk  (whitened_clk)
  );

  rlm_clock_gate u_power_gate (
    .clk        (clk),
    .enable     (power_enable),
    .test_enable(scan_en),
    .gated_clk  (power_clk)
  );

  rlm_clock_gate u_cross_gate (
    .clk        (clk),
    .enable     (cross_enable),
    .test_enable(scan_en),
    .gated_clk  (cross_clk)
  );

  rlm_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (slot[17]),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  // Schedule
  logic [3:0] h_pick;
  logic       row_start;
  logic       square_load;
  logic       cross_step;
  logic       gram_first;
  logic       pick_b;
  logic       finish_a;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      slot <= '0;
      h_pick <= '0;
      row_start <= 1'b0;
      square_load <= 1'b0;
      cross_step <= 1'b0;
      gram_first <= 1'b0;
      pick_b <= 1'b0;
      finish_a <= 1'b0;
    end else begin
      slot <= {slot[LAST_SLOT-1:1], in_valid};
      h_pick[0] <= in_valid || slot[1] || slot[3] || slot[6];
      h_pick[1] <= slot[2] || slot[4] || slot[7];
      h_pick[2] <= slot[5] || slot[8];
      h_pick[3] <= slot[9];
      row_start <= slot[2] || slot[3] || slot[5] || slot[8];
      square_load <= slot[3] || slot[5] || slot[8] || slot[12];
      cross_step <= slot[6] || slot[8] || slot[11] || slot[15];
      gram_first <= slot[5] || slot[6];
      pick_b <= slot[17];
      finish_a <= slot[26];
    end
  end

  assign out_valid = slot[LAST_SLOT];

  // Operand registers
  logic [191:0] h_q;
  logic [255:0] w_q;
  re_tag_t      tag_q;

  always_ff @(posedge operand_clk) begin
    h_q <= in_h;
    w_q <= in_w;
    tag_q <= in_tag;
  end

  // Factor terms, 16-bit signed
  logic signed [15:0] w_value [16];

  for (genvar k = 0; k < 16; k++) begin : g_w_value
    assign w_value[k] = w_q[16*k +: 16];
  end

  // Whitening term (i, j) of slot n, in row order: (0,0) (1,0) (1,1) (2,0) (2,1) (2,2) (3,0) ..
  logic signed [15:0] w_re_next;
  logic signed [15:0] w_im_next;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [16:0] w_sum;

  assign w_re_next = ({16{slot[1]}} & w_value[0])
                   | ({16{slot[2]}} & w_value[4])
                   | ({16{slot[3]}} & w_value[1])
                   | ({16{slot[4]}} & w_value[6])
                   | ({16{slot[5]}} & w_value[8])
                   | ({16{slot[6]}} & w_value[2])
                   | ({16{slot[7]}} & w_value[10])
                   | ({16{slot[8]}} & w_value[12])
                   | ({16{slot[9]}} & w_value[14])
                   | ({16{slot[10]}} & w_value[3]);

  assign w_im_next = ({16{slot[2]}} & w_value[5])
                   | ({16{slot[4]}} & w_value[7])
                   | ({16{slot[5]}} & w_value[9])
                   | ({16{slot[7]}} & w_value[11])
                   | ({16{slot[8]}} & w_value[13])
                   | ({16{slot[9]}} & w_value[15]);

  always_ff @(posedge lane_clk) begin
    w_re <= w_re_next;
    w_im <= w_im_next;
    w_sum <= 17'(w_re_next) + 17'(w_im_next);
  end

  // Whitening of each port, with three products per complex term:
  // re = h_re (w_re + w_im) - w_im (h_re + h_im), im = h_re (w_re + w_im) + w_re (h_im - h_re)
  localparam logic signed [29:0] Y_ROUND = 30'sd32;

  logic signed [17:0] rounded_re [2];
  logic signed [17:0] rounded_im [2];

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic signed [11:0] h_re_next;
    logic signed [11:0] h_im_next;
    logic signed [11:0] h_re;
    logic signed [12:0] h_difference;
    logic signed [12:0] h_sum;
    logic signed [23:0] shared_low;
    logic signed [22:0] shared_high;
    logic signed [23:0] imag_low;
    logic signed [21:0] imag_high;
    logic signed [23:0] real_low;
    logic signed [21:0] real_high;
    logic signed [29:0] shared_term;
    logic signed [29:0] imag_term;
    logic signed [29:0] real_term;
    logic signed [29:0] base_re;
    logic signed [29:0] base_im;
    logic signed [29:0] acc_re;
    logic signed [29:0] acc_im;

    assign h_re_next = ({12{h_pick[0]}} & h_q[96*p + 0 +: 12])
                     | ({12{h_pick[1]}} & h_q[96*p + 24 +: 12])
                     | ({12{h_pick[2]}} & h_q[96*p + 48 +: 12])
                     | ({12{h_pick[3]}} & h_q[96*p + 72 +: 12]);

    assign h_im_next = ({12{h_pick[0]}} & h_q[96*p + 12 +: 12])
                     | ({12{h_pick[1]}} & h_q[96*p + 36 +: 12])
                     | ({12{h_pick[2]}} & h_q[96*p + 60 +: 12])
                     | ({12{h_pick[3]}} & h_q[96*p + 84 +: 12]);

    always_ff @(posedge lane_clk) begin
      h_re <= h_re_next;
      h_difference <= 13'(h_im_next) - 13'(h_re_next);
      h_sum <= 13'(h_re_next) + 13'(h_im_next);
    end

    rlm_lane_multiplier #(.A_WIDTH(17), .B_WIDTH(12), .LOW_WIDTH(6)) u_mul_shared (
      .clk         (lane_clk),
      .a           (w_sum),
      .b           (h_re),
      .product_low (shared_low),
      .product_high(shared_high)
    );

    rlm_lane_multiplier #(.A_WIDTH(16), .B_WIDTH(13), .LOW_WIDTH(7)) u_mul_imag (
      .clk         (lane_clk),
      .a           (w_re),
      .b           (h_difference),
      .product_low (imag_low),
      .product_high(imag_high)
    );

    rlm_lane_multiplier #(.A_WIDTH(16), .B_WIDTH(13), .LOW_WIDTH(7)) u_mul_real (
      .clk         (lane_clk),
      .a           (w_im),
      .b           (h_sum),
      .product_low (real_low),
      .product_high(real_high)
    );

    assign shared_term = (30'(shared_high) <<< 6) + 30'(shared_low);
    assign imag_term = (30'(imag_high) <<< 7) + 30'(imag_low);
    assign real_term = (30'(real_high) <<< 7) + 30'(real_low);

    // Row sums start at half an LSB of y, so the shift below rounds
    assign base_re = row_start ? Y_ROUND : acc_re;
    assign base_im = row_start ? Y_ROUND : acc_im;

    always_ff @(posedge lane_clk) begin
      acc_re <= base_re + shared_term - real_term;
      acc_im <= base_im + shared_term + imag_term;
    end

    // Saturate to S7.10
    always_comb begin
      if (acc_re[29:23] == {7{acc_re[29]}}) begin
        rounded_re[p] = acc_re[23:6];
      end else begin
        rounded_re[p] = {acc_re[29], {17{!acc_re[29]}}};
      end
      if (acc_im[29:23] == {7{acc_im[29]}}) begin
        rounded_im[p] = acc_im[23:6];
      end else begin
        rounded_im[p] = {acc_im[29], {17{!acc_im[29]}}};
      end
    end
  end

  // Gram operands: squares when a pair of y arrives, cross products one cycle later.
  // y_0 stays in the first operands of the two square units, the rest move over.
  logic signed [17:0] y0_re;
  logic signed [17:0] y0_im;
  logic signed [17:0] moving_a [2];
  logic signed [17:0] gram_a [4];
  logic signed [17:0] gram_b [4];

  always_ff @(posedge whitened_clk) begin
    y0_re <= rounded_re[0];
    y0_im <= rounded_im[0];
  end

  always_ff @(posedge lane_clk) begin
    if (square_load) begin
      gram_b[0] <= rounded_re[0];
      gram_b[1] <= rounded_im[0];
      moving_a[0] <= rounded_re[1];
      gram_b[2] <= rounded_re[1];
      moving_a[1] <= rounded_im[1];
      gram_b[3] <= rounded_im[1];
    end else begin
      gram_b[0] <= gram_b[2];
      gram_b[1] <= gram_b[3];
      moving_a[0] <= y0_re;
      gram_b[2] <= gram_b[3];
      moving_a[1] <= y0_im;
      gram_b[3] <= moving_a[0];
    end
  end

  assign gram_a[0] = y0_re;
  assign gram_a[1] = y0_im;
  assign gram_a[2] = moving_a[0];
  assign gram_a[3] = moving_a[1];

  logic signed [27:0] gram_low [4];
  logic signed [26:0] gram_high [4];
  logic signed [38:0] gram_low_wide [4];
  logic signed [38:0] gram_high_wide [4];

  for (genvar k = 0; k < 4; k++) begin : g_gram
    rlm_lane_multiplier #(.A_WIDTH(18), .B_WIDTH(18), .LOW_WIDTH(9)) u_mul (
      .clk         (lane_clk),
      .a           (gram_a[k]),
      .b           (gram_b[k]),
      .product_low (gram_low[k]),
      .product_high(gram_high[k])
    );

    assign gram_low_wide[k] = 39'(gram_low[k]);
    assign gram_high_wide[k] = 39'(gram_high[k]) <<< 9;
  end

  // Gram accumulators: a = |y_0|^2 and b = |y_1|^2 on the power clock, c = y_0^H y_1 on the
  // cross clock. One adder serves a and Re c, the other b and Im c. For Im c the last
  // product is subtracted by inverting both of its partial products and adding 2.
  logic        [37:0] a_acc;
  logic        [37:0] b_acc;
  logic signed [38:0] c_re;
  logic signed [38:0] c_im;
  logic signed [38:0] first_base;
  logic signed [38:0] second_base;
  logic signed [38:0] invert;
  logic signed [38:0] first_sum;
  logic signed [38:0] second_sum;

  always_comb begin
    if (gram_first) begin
      first_base = '0;
      second_base = '0;
    end else if (cross_step) begin
      first_base = c_re;
      second_base = c_im;
    end else begin
      first_base = {1'b0, a_acc};
      second_base = {1'b0, b_acc};
    end
  end

  assign invert = {39{cross_step}};
  assign first_sum = first_base + gram_high_wide[0] + gram_low_wide[0] + gram_high_wide[1] + gram_low_wide[1];
  assign second_sum = second_base + gram_high_wide[2] + gram_low_wide[2] + (gram_high_wide[3] ^ invert)
                    + (gram_low_wide[3] ^ invert) + 39'({cross_step, 1'b0});

  always_ff @(posedge power_clk) begin
    a_acc <= first_sum[37:0];
    b_acc <= second_sum[37:0];
  end

  always_ff @(posedge cross_clk) begin
    c_re <= first_sum;
    c_im <= second_sum;
  end

  // Hold 1 + a and 1 + b for the reciprocals and the final difference
  logic [37:0] a_hold;
  logic [37:0] b_hold;

  always_ff @(posedge hold_clk) begin
    a_hold <= a_acc + 38'(1 << 20);
    b_hold <= b_acc + 38'(1 << 20);
  end

  // Normalize c to 17 magnitude bits
  logic [38:0]        c_magnitude;
  logic [4:0]         c_shift_next;
  logic [38:0]        c_re_shifted;
  logic [38:0]        c_im_shifted;
  logic signed [17:0] m_re;
  logic signed [17:0] m_im;
  logic [4:0]         c_shift;

  assign c_magnitude = (c_re ^ {39{c_re[38]}}) | (c_im ^ {39{c_im[38]}});

  always_comb begin
    c_shift_next = 5'd0;
    for (int k = 17; k < 38; k++) begin
      if (c_magnitude[k]) begin
        c_shift_next = 5'(k - 16);
      end
    end
  end

  assign c_re_shifted = c_re >>> c_shift_next;
  assign c_im_shifted = c_im >>> c_shift_next;

  always_ff @(posedge lane_clk) begin
    m_re <= c_re_shifted[17:0];
    m_im <= c_im_shifted[17:0];
    c_shift <= c_shift_next;
  end

  // Normalize 1 + b, then 1 + a, to a 20-bit mantissa with its leading one at bit 19
  logic [37:0] d_value;
  logic [4:0]  d_shift_next;
  logic [37:0] d_shifted;
  logic [19:0] d_mantissa;
  logic [4:0]  d_shift;
  logic [19:0] d_mantissa_delayed;

  assign d_value = pick_b ? b_hold : a_hold;

  always_comb begin
    d_shift_next = 5'd1;
    for (int k = 21; k < 38; k++) begin
      if (d_value[k]) begin
        d_shift_next = 5'(k - 19);
      end
    end
  end

  assign d_shifted = d_value >> d_shift_next;

  always_ff @(posedge lane_clk) begin
    d_mantissa <= d_shifted[19:0];
    d_shift <= d_shift_next;
    d_mantissa_delayed <= d_mantissa;
  end

  // Reciprocal seed
  logic [9:0] seed_next;
  logic [9:0] seed;
  logic [9:0] seed_delayed;
  logic [9:0] seed_twice_delayed;

  rlm_lane_seed_table u_seed_table (
    .index(d_mantissa[18:12]),
    .seed (seed_next)
  );

  always_ff @(posedge lane_clk) begin
    seed <= seed_next;
    seed_delayed <= seed;
    seed_twice_delayed <= seed_delayed;
  end

  // Right shift of each quotient, from the exponents of c and of its divisor
  logic [5:0] quotient_shift_next;
  logic [5:0] shift_first;
  logic [5:0] shift_second;
  logic [5:0] quotient_shift;

  assign quotient_shift_next = 6'd32 + 6'(d_shift) - 6'({c_shift, 1'b0});

  always_ff @(posedge lane_clk) begin
    if (slot[19]) begin
      shift_first <= quotient_shift_next;
    end
    if (slot[20]) begin
      shift_second <= quotient_shift_next;
    end
    quotient_shift <= slot[25] ? shift_first : shift_second;
  end

  // Shared multiplier, first stage in cycles 19 to 26: the two squares of c, m r0 for both
  // reciprocals, r0 (1 + delta) for both, then |c|^2 r for both
  logic signed [21:0] shared_a;
  logic signed [20:0] shared_b;
  logic signed [32:0] shared_low;
  logic signed [32:0] shared_high;
  logic signed [42:0] shared_product;
  logic        [20:0] delta_one;
  logic        [19:0] reciprocal;
  logic        [35:0] square_sum;
  logic        [34:0] square_first;
  logic        [20:0] c_square;

  rlm_lane_multiplier #(.A_WIDTH(22), .B_WIDTH(21), .LOW_WIDTH(10)) u_shared_mul (
    .clk         (lane_clk),
    .a           (shared_a),
    .b           (shared_b),
    .product_low (shared_low),
    .product_high(shared_high)
  );

  assign shared_product = (43'(shared_high) <<< 10) + 43'(shared_low);

  // 2^20 + delta with delta = (2^29 - m r0) / 2^9, folded into one subtraction
  assign delta_one = 21'((31'sh4000_0000 - 31'(shared_product[29:0])) >>> 9);
  assign reciprocal = shared_product[29:10];
  assign square_sum = 36'(square_first) + 36'(shared_product[34:0]);

  always_ff @(posedge lane_clk) begin
    square_first <= shared_product[34:0];
    if (slot[21]) begin
      c_square <= square_sum[35:15];
    end
  end

  always_ff @(posedge lane_clk) begin
    shared_a <= ({22{slot[18]}} & 22'(m_re))
              | ({22{slot[19]}} & 22'(m_im))
              | ({22{slot[20] || slot[21]}} & {2'b00, d_mantissa_delayed})
              | ({22{slot[22] || slot[23]}} & {1'b0, delta_one})
              | ({22{slot[24] || slot[25]}} & {1'b0, c_square});
    shared_b <= ({21{slot[18]}} & 21'(m_re))
              | ({21{slot[19]}} & 21'(m_im))
              | ({21{slot[20] || slot[21]}} & {11'd0, seed})
              | ({21{slot[22] || slot[23]}} & {11'd0, seed_twice_delayed})
              | ({21{slot[24] || slot[25]}} & {1'b0, reciprocal});
  end

  // Quotient |c|^2 / (1 + b), then |c|^2 / (1 + a), with 12 fraction bits
  logic [40:0] quotient_shifted;
  logic [33:0] quotient;

  assign quotient_shifted = 41'(shared_product[40:0]) >> quotient_shift;

  always_ff @(posedge lane_clk) begin
    quotient <= quotient_shifted[33:0];
  end

  // SINR = power - quotient, rounded to U10.10, clamped at zero and saturated. The held
  // power carries the 1 of the divisor, 2^12 after the shift, which the constant takes off.
  logic [37:0]        power;
  logic signed [35:0] difference;
  logic [19:0]        sinr_next;

  assign power = finish_a ? a_hold : b_hold;
  assign difference = 36'(power[37:8]) - 36'sd4094 - 36'(quotient);

  always_comb begin
    if (difference < 0) begin
      sinr_next = 20'd0;
    end else if (difference[35:22] != 14'd0) begin
      sinr_next = 20'hF_FFFF;
    end else begin
      sinr_next = difference[21:2];
    end
  end

  // Result registers
  re_tag_t tag_middle;

  always_ff @(posedge lane_clk) begin
    if (slot[12]) begin
      tag_middle <= tag_q;
    end
    if (slot[24]) begin
      out_tag <= tag_middle;
    end
    if (slot[27]) begin
      out_sinr0 <= sinr_next;
    end
    if (slot[28]) begin
      out_sinr1 <= sinr_next;
    end
  end

  // REs must be at least 12 cycles apart
  // The check starts one edge after the first that samples the reset asserted, and takes the
  // reset as sampled at the edge. From a random power-up state the synchronized reset can read
  // high at the first edges while the schedule and the dispatcher still hold what they came up
  // with, and a disable iff would see the reset's value after the edge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  interval_kept: assert property (@(posedge clk) reset_seen && rst_n && in_valid |-> !(|slot[LANE_INTERVAL-1:1]));

endmodule
