// IDCODE version from tie cells. Each bit has a TIEHI and a TIELO side by side and only one of them
// drives the bit, so a later release changes the version by moving one connection in metal.

module rlm_version_ties (
  output logic [3:0] version
);

  // Version 1
  TIEHIx1_ASAP7_75t_R u_bit0_high (
    .H(version[0])
  );
  TIELOx1_ASAP7_75t_R u_bit0_low (
    .L()
  );
  TIEHIx1_ASAP7_75t_R u_bit1_high (
    .H()
  );
  TIELOx1_ASAP7_75t_R u_bit1_low (
    .L(version[1])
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
