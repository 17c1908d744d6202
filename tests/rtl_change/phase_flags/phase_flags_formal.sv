// Harness for tests/rtl_change/phase_flags: the control's registered phase
// flags (load, hist, queue and pack) against the decode of its phase
// register, for any inputs, starting in reset. The assertion flags_are_phase
// in bvh_control states the equality; this harness only starts the design in
// reset.
module phase_flags_formal
  import bvh_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic                         scan_en,
  input logic                         cmd_valid,
  input logic [79:0]                  cmd_desc,
  input logic                         lane_traffic,
  input logic [LANES-1:0]             lane_done,
  input logic [LANES-1:0]             lane_idle,
  input logic [LANES-1:0]             lane_root_valid,
  input logic [LANES*INDEX_WIDTH-1:0] lane_root_index,
  input logic                         crossbar_empty,
  input logic                         record_arrival,
  input logic                         distributor_done,
  input logic                         reads_done,
  input logic                         scan_done,
  input logic                         packer_done,
  input logic                         writes_idle,
  input logic                         drained,
  input logic [COUNT_WIDTH-1:0]       packer_node_count
);
  bvh_control u_control (
    .clk, .rst_n, .scan_en, .cmd_valid, .cmd_ready(), .cmd_desc, .cmd_done(), .busy(), .phase(),
    .load_phase(), .hist_phase(), .queue_phase(), .pack_phase(), .start(), .pass(), .last_pass(),
    .count(), .box_line(), .node_line(), .root_index(), .lane_traffic, .lane_done, .lane_idle,
    .lane_root_valid, .lane_root_index, .crossbar_empty, .record_arrival, .distributor_done,
    .reads_done, .scan_done, .packer_done, .writes_idle, .drained, .packer_node_count,
    .build_done(), .desc_error_set(), .build_cycles(), .conflict_cycles(), .node_count()
  );

  // the design starts in reset
  logic first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*)
    if (first)
      starts_in_reset: assume (!rst_n);
endmodule
