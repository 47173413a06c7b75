// Release version from tie cells, read by IDCODE [31:28] and STATUS [15:12]. Each bit has a TIEHI
// and a TIELO side by side and only one of them drives the bit, so a later release changes the
// version by moving one connection in metal.

module rlm_version_ties (
  output logic [3:0] version
);

  // Version 3 (release 2.0). Version 2 (release 1.5) had bit 0 on its TIELO, and version 1
  // (release 1.4) bit 0 on its TIEHI and bit 1 on its TIELO.
  TIEHIx1_ASAP7_75t_R u_bit0_high (
    .H(version[0])
  );
  TIELOx1_ASAP7_75t_R u_bit0_low (
    .L()
  );
  TIEHIx1_ASAP7_75t_R u_bit1_high (
    .H(version[1])
  );
  TIELOx1_ASAP7_75t_R u_bit1_low (
    .L()
  );
  TIEHIx1_ASAP7_75t_R u_bit2_high (
    .H()
  );
  TIELOx1_ASAP7_75t_R u_bit2_low (
    .L(version[2])
  );
  TIEHIx1_ASAP7_75t_R u_bit3_high (
    .H()
  );
  TIELOx1_ASAP7_75t_R u_bit3_low (
    .L(version[3])
  );

endmodule
