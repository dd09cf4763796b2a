// ===========================================================================
// INVx1_ASAP7_75t_R.v    simulation model of the inverter cell
// ===========================================================================

module INVx1_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
