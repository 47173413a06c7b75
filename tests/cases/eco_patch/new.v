/* The start's logic with the first register's AND made an OR, the second register gone, the third
   reading the first directly and a fourth register added */
module top(clk, scan_en, scan_in, a, b, c, y, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  output y;
  output scan_out;
  wire \u_unit._01_ ;
  wire \u_unit._03_ ;
  wire \u_unit._04_ ;
  wire \u_unit._10_ ;
  wire \u_unit._12_ ;
  wire \u_unit._13_ ;
  wire _05_ ;
  DFFHQNx1_ASAP7_75t_L \u_unit.first$_DFF_P_  (
    .QN(\u_unit._01_ ),
    .CLK(clk),
    .D(\u_unit._10_ )
  );
  DFFHQNx1_ASAP7_75t_L \u_unit.third$_DFF_P_  (
    .QN(\u_unit._03_ ),
    .CLK(clk),
    .D(\u_unit._12_ )
  );
  DFFHQNx1_ASAP7_75t_L \u_unit.fourth$_DFF_P_  (
    .QN(\u_unit._04_ ),
    .CLK(clk),
    .D(\u_unit._13_ )
  );
  OR2x2_ASAP7_75t_L \u_unit._30_  (
    .A(a),
    .B(b),
    .Y(\u_unit._10_ )
  );
  OR2x2_ASAP7_75t_L \u_unit._31_  (
    .A(\u_unit._01_ ),
    .B(c),
    .Y(\u_unit._12_ )
  );
  AND2x2_ASAP7_75t_L \u_unit._32_  (
    .A(a),
    .B(c),
    .Y(\u_unit._13_ )
  );
  INVx1_ASAP7_75t_L \u_unit._33_  (
    .A(\u_unit._03_ ),
    .Y(y)
  );
  TIELOx1_ASAP7_75t_L _34_ (
    .L(scan_out)
  );
endmodule
