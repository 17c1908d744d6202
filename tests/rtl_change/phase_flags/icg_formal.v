// Clock gate for tests/rtl_change/phase_flags: the gated clock is the clock.
// In bvh_control the gate clocks only the command descriptor register, which
// then takes the free input cmd_desc in every cycle; any value that the real
// register can hold is among these, so a proof with this model covers the
// control with its real gate.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  assign GCLK = CLK;
endmodule
