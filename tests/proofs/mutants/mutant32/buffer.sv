// The kit buffer that rlm_mbist instantiates, as the wire it is

module BUFx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
