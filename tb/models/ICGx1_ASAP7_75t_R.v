// behavioural model of the kit's clock gate for Verilator runs outside
// sign-off; the kit's own model uses primitives that Verilator does not read
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      latched <= ENA | SE;

  assign GCLK = CLK & latched;

endmodule
