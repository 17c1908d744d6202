module flaxen_bvh_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 21;
  localparam int CORE_CHAINS = 20;
  localparam real PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  flaxen_bvh dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_desc       (128'b0),
    .cmd_done       (),
    .l2_req_valid   (),
    .l2_req_ready   (1'b0),
    .l2_req_write   (),
    .l2_req_addr    (),
    .l2_req_tag     (),
    .l2_req_data    (),
    .l2_rsp_valid   (1'b0),
    .l2_rsp_ready   (),
    .l2_rsp_write   (1'b0),
    .l2_rsp_tag     (11'b0),
    .l2_rsp_data    (512'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'b0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks, the ring clock offset from the core clock
  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #(PERIOD * 0.37);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // chains 0 to 19 shift on clk, chain 20 on ring_clk
  logic core_done;
  logic ring_done;
  int   core_failed;
  int   ring_failed;
  int   core_cycles;
  int   ring_cycles;

  shift_check #(
    .FIRST  (0),
    .CHAINS (CORE_CHAINS)
  ) core_check (
    .clk      (clk),
    .scan_in  (scan_in[CORE_CHAINS-1:0]),
    .scan_out (scan_out[CORE_CHAINS-1:0]),
    .done     (core_done),
    .failed   (core_failed),
    .cycles   (core_cycles)
  );

  shift_check #(
    .FIRST  (CORE_CHAINS),
    .CHAINS (CHAINS - CORE_CHAINS)
  ) ring_check (
    .clk      (ring_clk),
    .scan_in  (scan_in[CHAINS-1:CORE_CHAINS]),
    .scan_out (scan_out[CHAINS-1:CORE_CHAINS]),
    .done     (ring_done),
    .failed   (ring_failed),
    .cycles   (ring_cycles)
  );

  initial begin
    wait (core_done && ring_done);
    if (core_failed + ring_failed == 0)
      $display("SCAN-SHIFT PASS: %0d chains shifted for %0d clk and %0d ring_clk cycles",
               CHAINS, core_cycles, ring_cycles);
    $finish;
  end

endmodule
