// ===========================================================================
// ICGx1_ASAP7_75t_R.v    simulation model of the clock gate cell
// ===========================================================================

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  /* verilator lint_off LATCH */
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
