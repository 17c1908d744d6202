// Stand-in for rtl/common/bvh_reset_watch.sv whose checks are open from the
// first edge of the clock, as the lane's checks were before the watch.
// tests/random_start/run.sh builds the bench on it as its bad input, which
// must fail. The RTL change proofs (tests/rtl_change) read it in place of the
// watch: they assume a start in reset, so the checks they prove hold there
// from the first edge on, and an eight-cycle wait is not needed.
module bvh_reset_watch #(
  parameter int CYCLES = 8
) (
  input  logic clk,
  input  logic rst_n,
  output logic reset_seen
);

  assign reset_seen = 1'b1;

endmodule
