module rlm(clk, scan_en, a, b, q, t);
  input clk;
  input scan_en;
  input a;
  input b;
  output [1:0] q;
  output t;
  wire _40_;
  wire \u_tap._50_ ;
  wire \u_tap._52_ ;
  wire \u_one._11_ ;
  wire \u_one._12_ ;
  wire \u_two._13_ ;
  wire \u_two._14_ ;
  ICGx1_ASAP7_75t_R \u_one.u_ram_gate.u_icg  (
    .GCLK(\u_one._12_ ),
    .CLK(clk),
    .ENA(\u_one._11_ ),
    .SE(scan_en)
  );
  fakeram_256x64 \u_one.u_ram  (
    .clk(\u_one._12_ ),
    .ce_in(\u_one._11_ ),
    .rd_out(q[0])
  );
  ICGx1_ASAP7_75t_R \u_two.u_ram_gate.u_icg  (
    .GCLK(\u_two._14_ ),
    .CLK(clk),
    .ENA(\u_two._13_ ),
    .SE(scan_en)
  );
  fakeram7_256x32 \u_two.u_ram  (
    .clk(\u_two._14_ ),
    .ce_in(\u_two._13_ ),
    .rd_out(q[1])
  );
  BUFx2_ASAP7_75t_L \u_one._05_  (
    .A(a),
    .Y(\u_one._11_ )
  );
  BUFx2_ASAP7_75t_L \u_two._06_  (
    .A(b),
    .Y(\u_two._13_ )
  );
  INVx1_ASAP7_75t_L _41_  (
    .A(a),
    .Y(_40_)
  );
  TIEHIx1_ASAP7_75t_R \u_tap.u_version.u_bit0_high  (
    .H(\u_tap._52_ )
  );
  AND3x1_ASAP7_75t_L \u_tap._51_  (
    .A(_40_),
    .B(b),
    .C(\u_tap._52_ ),
    .Y(\u_tap._50_ )
  );
  DFFHQNx1_ASAP7_75t_L \u_tap.other$_DFF_P_  (
    .CLK(clk),
    .D(\u_tap._50_ ),
    .QN(t)
  );
endmodule
