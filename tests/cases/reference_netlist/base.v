module rlm(clk, scan_en, a, b, q, t);
  input clk;
  input scan_en;
  input a;
  input b;
  output [1:0] q;
  output t;
  wire _20_;
  wire \u_tap._30_ ;
  wire \u_one._01_ ;
  wire \u_two._02_ ;
  fakeram_256x64 \u_one.u_ram  (
    .clk(clk),
    .ce_in(\u_one._01_ ),
    .rd_out(q[0])
  );
  fakeram7_256x32 \u_two.u_ram  (
    .clk(clk),
    .ce_in(\u_two._02_ ),
    .rd_out(q[1])
  );
  BUFx2_ASAP7_75t_L \u_one._03_  (
    .A(a),
    .Y(\u_one._01_ )
  );
  BUFx2_ASAP7_75t_L \u_two._04_  (
    .A(b),
    .Y(\u_two._02_ )
  );
  INVx1_ASAP7_75t_L _21_  (
    .A(a),
    .Y(_20_)
  );
  AND2x2_ASAP7_75t_L \u_tap._31_  (
    .A(_20_),
    .B(b),
    .Y(\u_tap._30_ )
  );
  DFFHQNx1_ASAP7_75t_L \u_tap.bit$_DFF_P_  (
    .CLK(clk),
    .D(\u_tap._30_ ),
    .QN(t)
  );
endmodule
