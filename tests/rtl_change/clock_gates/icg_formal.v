// Clock gate for tests/rtl_change/clock_gates: a latch that is transparent
// while CLK is low, as in the kit's cell, so that gates in series are
// modelled as they behave.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg latched;

  always @*
    if (!CLK)
      latched = ENA | SE;

  assign GCLK = CLK & latched;
endmodule
