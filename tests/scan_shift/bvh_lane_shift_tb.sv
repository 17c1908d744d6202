module bvh_lane_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  bvh_lane dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .xi_valid       (2'b0),
    .xi_data        (248'b0),
    .xo_valid       (),
    .xo_data        (),
    .hist_valid     (),
    .hist_count     (),
    .offs_valid     (1'b0),
    .offs_value     (11'b0),
    .ctl_lane       (2'b0),
    .ctl_phase      (3'b0),
    .ctl_start      (1'b0),
    .ctl_pass       (3'b0),
    .ctl_count      (12'b0),
    .ctl_credit     (2'b0),
    .ctl_done       (),
    .ctl_idle       (),
    .ctl_error      (),
    .ctl_root_valid (),
    .ctl_root_index (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  logic done;
  int   failed;
  int   cycles;

  shift_check #(
    .FIRST  (0),
    .CHAINS (CHAINS)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failed   (failed),
    .cycles   (cycles)
  );

  initial begin
    wait (done);
    if (failed == 0)
      $display("SCAN-SHIFT PASS: %0d chains shifted for %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
