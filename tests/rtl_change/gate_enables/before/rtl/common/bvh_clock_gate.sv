module bvh_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gclk
);

  // open during reset so that synchronous resets reach every register
  logic gate_enable;
  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
