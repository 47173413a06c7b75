module rlm(clk, scan_en, a, b, q);
  input clk;
  input scan_en;
  input a;
  input b;
  output [1:0] q;
  wire \u_one._11_ ;
  wire \u_one._12_ ;
  wire \u_two._13_ ;
  wire \u_two._14_ ;
  ICGx1_ASAP7_75t_R \u_one.u_ram_gate.u_icg  (
    .GCLK(\u_one._12_ ),
    .CLK(clk),
    .ENA(\u_one._11_ ),
    .SE(a)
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
    .SE(a)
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
endmodule
