// A unit's assertions open once its reset input has been low for CYCLES
// clock edges in a row, the shortest power-on reset. Until then the reset
// stages ahead of the unit can hold random values and its state is undefined.
// Only assertions read reset_seen, so synthesis removes the module.
module bvh_reset_watch #(
  parameter int CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset_seen
);

  logic [$clog2(CYCLES)-1:0] count;

  initial begin
    count = '0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n)
      count <= '0;
    else if (count != CYCLES - 1)
      count <= count + 1'b1;
    if (!rst_n && count == CYCLES - 1)
      reset_seen <= 1'b1;
  end

endmodule
