/* The start's logic unchanged, but synthesis gave the second register a gate's name */
module top(clk, scan_en, scan_in, a, b, c, y, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  output y;
  output scan_out;
  DFFHQNx1_ASAP7_75t_L \u_unit.first$_DFF_P_  (
    .QN(\u_unit._01_ ),
    .CLK(clk),
    .D(\u_unit._10_ )
  );
  DFFHQNx1_ASAP7_75t_L \u_unit._40_  (
    .QN(\u_unit._02_ ),
    .CLK(clk),
    .D(\u_unit._11_ )
  );
  DFFHQNx1_ASAP7_75t_L \u_unit.third$_DFF_P_  (
    .QN(\u_unit._03_ ),
    .CLK(clk),
    .D(\u_unit._12_ )
  );
  AND2x2_ASAP7_75t_L \u_unit._30_  (
    .A(a),
    .B(b),
    .Y(\u_unit._10_ )
  );
  INVx1_ASAP7_75t_L \u_unit._31_  (
    .A(\u_unit._01_ ),
    .Y(\u_unit._11_ )
  );
  OR2x2_ASAP7_75t_L \u_unit._32_  (
    .A(\u_unit._02_ ),
    .B(c),
    .Y(\u_unit._12_ )
  );
  INVx1_ASAP7_75t_L \u_unit._33_  (
    .A(\u_unit._03_ ),
    .Y(y)
  );
  TIELOx1_ASAP7_75t_L _34_ (
    .L(scan_out)
  );
endmodule
