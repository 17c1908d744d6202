module flaxen_bvh
  import bvh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_desc,
  output logic         cmd_done,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [33:0]  l2_req_addr,
  output logic [10:0]  l2_req_tag,
  output logic [511:0] l2_req_data,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic         l2_rsp_write,
  input  logic [10:0]  l2_rsp_tag,
  input  logic [511:0] l2_rsp_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  localparam int PAIR_WIDTH = 2 * CHANNEL_WIDTH;
  localparam int PORTS = 2 * LANES;
  localparam int BOUNDARY_WIDTH = 2 * KEY_WIDTH + 2;

  // core reset: one synchroniser, then two stages to the spine and one to
  // each lane, which registers it once more
  logic core_sync_n;
  logic core_stage_n;
  logic spine_rst_n;
  logic ring_sync_n;
  logic clear_counts;

  bvh_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    spine_rst_n <= core_stage_n;
  end

  // both resets together clear the outstanding traffic counts
  bvh_sync u_ring_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_sync_n)
  );

  always_ff @(posedge clk)
    clear_counts <= ~core_stage_n & ~ring_sync_n;

  // control
  logic                         busy;
  logic [2:0]                   phase;
  logic                         load_phase;
  logic                         hist_phase;
  logic                         queue_phase;
  logic                         pack_phase;
  logic                         start;
  logic [2:0]                   pass;
  logic                         last_pass;
  logic [COUNT_WIDTH-1:0]       count;
  logic [LINE_ADDR_WIDTH-1:0]   box_line;
  logic [LINE_ADDR_WIDTH-1:0]   node_line;
  logic [INDEX_WIDTH-1:0]       root_index;
  logic                         lane_traffic;
  logic [LANES-1:0]             lane_done;
  logic [LANES-1:0]             lane_idle;
  logic [LANES-1:0]             lane_error;
  logic [LANES-1:0]             lane_root_valid;
  logic [LANES*INDEX_WIDTH-1:0] lane_root_index;
  logic                         crossbar_empty;
  logic                         record_arrival;
  logic                         distributor_done;
  logic                         reads_done;
  logic                         scan_done;
  logic                         packer_done;
  logic                         writes_idle;
  logic                         drained;
  logic                         draining;
  logic [COUNT_WIDTH-1:0]       packer_node_count;
  logic                         build_done;
  logic                         desc_error_set;
  logic [31:0]                  build_cycles;
  logic [31:0]                  conflict_cycles;
  logic [COUNT_WIDTH-1:0]       node_count;

  bvh_control u_control (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .scan_en           (scan_en),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_desc          (cmd_desc[79:0]),
    .cmd_done          (cmd_done),
    .busy              (busy),
    .phase             (phase),
    .load_phase        (load_phase),
    .hist_phase        (hist_phase),
    .queue_phase       (queue_phase),
    .pack_phase        (pack_phase),
    .start             (start),
    .pass              (pass),
    .last_pass         (last_pass),
    .count             (count),
    .box_line          (box_line),
    .node_line         (node_line),
    .root_index        (root_index),
    .lane_traffic      (lane_traffic),
    .lane_done         (lane_done),
    .lane_idle         (lane_idle),
    .lane_root_valid   (lane_root_valid),
    .lane_root_index   (lane_root_index),
    .crossbar_empty    (crossbar_empty),
    .record_arrival    (record_arrival),
    .distributor_done  (distributor_done),
    .reads_done        (reads_done),
    .scan_done         (scan_done),
    .packer_done       (packer_done),
    .writes_idle       (writes_idle),
    .drained           (drained),
    .packer_node_count (packer_node_count),
    .build_done        (build_done),
    .desc_error_set    (desc_error_set),
    .build_cycles      (build_cycles),
    .conflict_cycles   (conflict_cycles),
    .node_count        (node_count)
  );

  // phase flags: registers in the control, each equal to a decode of phase

  // unit clock gates
  logic distributor_clk;
  logic prefix_clk;
  logic crossbar_clk;
  logic packer_clk;

  bvh_clock_gate u_distributor_gate (
    .clk          (clk),
    .enable       (load_phase),
    .reset_active (~spine_rst_n),
    .scan_en      (scan_en),
    .gclk         (distributor_clk)
  );

  bvh_clock_gate u_prefix_gate (
    .clk          (clk),
    .enable       (hist_phase),
    .reset_active (~spine_rst_n),
    .scan_en      (scan_en),
    .gclk         (prefix_clk)
  );

  bvh_clock_gate u_crossbar_gate (
    .clk          (clk),
    .enable       (queue_phase | pack_phase),
    .reset_active (~spine_rst_n),
    .scan_en      (scan_en),
    .gclk         (crossbar_clk)
  );

  bvh_clock_gate u_packer_gate (
    .clk          (clk),
    .enable       (pack_phase),
    .reset_active (~spine_rst_n),
    .scan_en      (scan_en),
    .gclk         (packer_clk)
  );

  // fabric interface
  logic                       line_valid;
  logic [9:0]                 line_index;
  logic [511:0]               line_data;
  logic                       line_ready;
  logic                       write_valid;
  logic                       write_ready;
  logic [LINE_ADDR_WIDTH-1:0] write_addr;
  logic [TAG_WIDTH-1:0]       write_tag;
  logic [511:0]               write_data;

  bvh_fabric_if u_fabric (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .clear_counts (clear_counts),
    .scan_en      (scan_en),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_write (l2_req_write),
    .l2_req_addr  (l2_req_addr),
    .l2_req_tag   (l2_req_tag),
    .l2_req_data  (l2_req_data),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_write (l2_rsp_write),
    .l2_rsp_tag   (l2_rsp_tag),
    .l2_rsp_data  (l2_rsp_data),
    .load_start   (start & load_phase),
    .box_line     (box_line),
    .count        (count),
    .line_valid   (line_valid),
    .line_index   (line_index),
    .line_data    (line_data),
    .line_ready   (line_ready),
    .reads_done   (reads_done),
    .write_valid  (write_valid & pack_phase),
    .write_ready  (write_ready),
    .write_addr   (write_addr),
    .write_tag    (write_tag),
    .write_data   (write_data),
    .writes_idle  (writes_idle),
    .drained      (drained),
    .draining     (draining)
  );

  // box distributor
  logic [LANES-1:0]       box_valid;
  logic [LANES*PAIR_WIDTH-1:0] box_word;
  logic [1:0]             frag_ce;
  logic [1:0]             frag_we;
  logic [15:0]            frag_addr;
  logic [255:0]           frag_wdata;
  logic [255:0]           buffer_rdata;

  bvh_box_distributor u_distributor (
    .clk        (distributor_clk),
    .rst_n      (spine_rst_n),
    .scan_en    (scan_en),
    .start      (start & load_phase),
    .count      (count),
    .line_valid (line_valid),
    .line_index (line_index),
    .line_data  (line_data),
    .line_ready (line_ready),
    .box_valid  (box_valid),
    .box_word   (box_word),
    .frag_ce    (frag_ce),
    .frag_we    (frag_we),
    .frag_addr  (frag_addr),
    .frag_wdata (frag_wdata),
    .frag_rdata (buffer_rdata),
    .done       (distributor_done)
  );

  // packer
  logic [PORTS-1:0]            read_valid;
  logic [LANES*PAIR_WIDTH-1:0] read_data;
  logic [PORTS-1:0]            received_valid;
  logic [LANES*PAIR_WIDTH-1:0] received_data;
  logic [1:0]                  buffer_ce;
  logic [1:0]                  buffer_we;
  logic [15:0]                 buffer_addr;
  logic [255:0]                buffer_wdata;

  bvh_packer u_packer (
    .clk            (packer_clk),
    .rst_n          (spine_rst_n),
    .scan_en        (scan_en),
    .start          (start & pack_phase),
    .count          (count),
    .root_index     (root_index),
    .node_line      (node_line),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .response_valid (received_valid & {PORTS{pack_phase}}),
    .response_data  (received_data),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_addr     (write_addr),
    .write_tag      (write_tag),
    .write_data     (write_data),
    .buffer_ce      (buffer_ce),
    .buffer_we      (buffer_we),
    .buffer_addr    (buffer_addr),
    .buffer_wdata   (buffer_wdata),
    .buffer_rdata   (buffer_rdata),
    .done           (packer_done),
    .node_count     (packer_node_count)
  );

  // output buffers, the fragment store during load
  logic [1:0]   obuf_ce;
  logic [1:0]   obuf_we;
  logic [15:0]  obuf_addr;
  logic [255:0] obuf_wdata;

  assign obuf_ce = ({2{load_phase}} & frag_ce) | ({2{pack_phase}} & buffer_ce);
  assign obuf_we = ({2{load_phase}} & frag_we) | ({2{pack_phase}} & buffer_we);
  assign obuf_addr = load_phase ? frag_addr : buffer_addr;
  assign obuf_wdata = load_phase ? frag_wdata : buffer_wdata;

  bvh_sram_256x128 u_obuf0 (
    .clk   (clk),
    .ce    (obuf_ce[0]),
    .we    (obuf_we[0]),
    .addr  (obuf_addr[7:0]),
    .wdata (obuf_wdata[127:0]),
    .rdata (buffer_rdata[127:0])
  );

  bvh_sram_256x128 u_obuf1 (
    .clk   (clk),
    .ce    (obuf_ce[1]),
    .we    (obuf_we[1]),
    .addr  (obuf_addr[15:8]),
    .wdata (obuf_wdata[255:128]),
    .rdata (buffer_rdata[255:128])
  );

  // lane pins
  logic [LANES-1:0]             traffic;
  logic [LANES-1:0]             lane_rst_n;
  logic [PORTS-1:0]             xi_valid;
  logic [LANES*PAIR_WIDTH-1:0]  xi_data;
  logic [LANES-1:0]             hist_valid;
  logic [LANES*10-1:0]          hist_count;
  logic [LANES-1:0]             offs_valid;
  logic [LANES*INDEX_WIDTH-1:0] offs_value;
  logic [LANES*3-1:0]           ctl_phase;
  logic [LANES-1:0]             ctl_start;
  logic [LANES*3-1:0]           ctl_pass;
  logic [LANES*COUNT_WIDTH-1:0] ctl_count;
  logic [PORTS-1:0]             ctl_credit;
  logic [LANES-1:0]             ctl_done;
  logic [LANES-1:0]             ctl_idle;
  logic [LANES-1:0]             ctl_error;
  logic [LANES-1:0]             ctl_root_valid;
  logic [LANES*INDEX_WIDTH-1:0] ctl_root_index;
  logic [LANES*4-1:0]           lane_scan_out;

  // crossbar, which also holds the lanes' responses in pack, and prefix scan
  logic [PORTS-1:0]            xo_valid;
  logic [LANES*PAIR_WIDTH-1:0] xo_data;
  logic [PORTS-1:0]            port_valid;
  logic [LANES*PAIR_WIDTH-1:0] port_data;
  logic [PORTS-1:0]            credit;
  logic [LANES*BOUNDARY_WIDTH-1:0] boundary;

  bvh_crossbar u_crossbar (
    .clk            (crossbar_clk),
    .rst_n          (spine_rst_n),
    .scan_en        (scan_en),
    .clear          (start),
    .queue_mode     (queue_phase),
    .pack_mode      (pack_phase),
    .xo_valid       (xo_valid),
    .xo_data        (xo_data),
    .received_valid (received_valid),
    .received_data  (received_data),
    .port_valid     (port_valid),
    .port_data      (port_data),
    .credit         (credit),
    .empty          (crossbar_empty),
    .capture        (phase == PHASE_SCATTER && last_pass),
    .count          (count),
    .sent_valid     (xi_valid),
    .sent_data      (xi_data),
    .boundary       (boundary)
  );

  logic [LANES-1:0]             hist_valid_q;
  logic [LANES*10-1:0]          hist_count_q;
  logic                         offs_valid_next;
  logic [LANES*INDEX_WIDTH-1:0] offs_value_next;

  bvh_prefix_scan u_prefix_scan (
    .clk        (prefix_clk),
    .rst_n      (spine_rst_n),
    .clear      (start),
    .hist_valid (hist_valid_q[0]),
    .hist_count (hist_count_q),
    .offs_valid (offs_valid_next),
    .offs_value (offs_value_next),
    .done       (scan_done)
  );

  // spine-side lane registers
  for (genvar l = 0; l < LANES; l++) begin : g_port
    bvh_spine_lane_port u_port (
      .clk             (clk),
      .rst_n           (spine_rst_n),
      .core_rst_n      (core_sync_n),
      .scan_en         (scan_en),
      .phase           (phase),
      .start           (start),
      .pass            (pass),
      .count           (count),
      .box_valid       (box_valid[l]),
      .box_word        (box_word[PAIR_WIDTH*l +: PAIR_WIDTH]),
      .port_valid      (port_valid[2*l +: 2]),
      .port_data       (port_data[PAIR_WIDTH*l +: PAIR_WIDTH]),
      .boundary        (boundary[BOUNDARY_WIDTH*l +: BOUNDARY_WIDTH]),
      .read_valid      (read_valid[2*l +: 2]),
      .read_data       (read_data[PAIR_WIDTH*l +: PAIR_WIDTH]),
      .credit          (credit[2*l +: 2]),
      .offs_valid_next (offs_valid_next),
      .offs_value_next (offs_value_next[INDEX_WIDTH*l +: INDEX_WIDTH]),
      .hist_valid_q    (hist_valid_q[l]),
      .hist_count_q    (hist_count_q[10*l +: 10]),
      .done_q          (lane_done[l]),
      .idle_q          (lane_idle[l]),
      .error_q         (lane_error[l]),
      .root_valid_q    (lane_root_valid[l]),
      .root_index_q    (lane_root_index[INDEX_WIDTH*l +: INDEX_WIDTH]),
      .traffic         (traffic[l]),
      .lane_rst_n      (lane_rst_n[l]),
      .xi_valid        (xi_valid[2*l +: 2]),
      .xi_data         (xi_data[PAIR_WIDTH*l +: PAIR_WIDTH]),
      .hist_valid      (hist_valid[l]),
      .hist_count      (hist_count[10*l +: 10]),
      .offs_valid      (offs_valid[l]),
      .offs_value      (offs_value[INDEX_WIDTH*l +: INDEX_WIDTH]),
      .ctl_phase       (ctl_phase[3*l +: 3]),
      .ctl_start       (ctl_start[l]),
      .ctl_pass        (ctl_pass[3*l +: 3]),
      .ctl_count       (ctl_count[COUNT_WIDTH*l +: COUNT_WIDTH]),
      .ctl_credit      (ctl_credit[2*l +: 2]),
      .ctl_done        (ctl_done[l]),
      .ctl_idle        (ctl_idle[l]),
      .ctl_error       (ctl_error[l]),
      .ctl_root_valid  (ctl_root_valid[l]),
      .ctl_root_index  (ctl_root_index[INDEX_WIDTH*l +: INDEX_WIDTH])
    );
  end

  // lane partitions
  bvh_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .xi_valid       (xi_valid[1:0]),
    .xi_data        (xi_data[247:0]),
    .xo_valid       (xo_valid[1:0]),
    .xo_data        (xo_data[247:0]),
    .hist_valid     (hist_valid[0]),
    .hist_count     (hist_count[9:0]),
    .offs_valid     (offs_valid[0]),
    .offs_value     (offs_value[10:0]),
    .ctl_lane       (2'd0),
    .ctl_phase      (ctl_phase[2:0]),
    .ctl_start      (ctl_start[0]),
    .ctl_pass       (ctl_pass[2:0]),
    .ctl_count      (ctl_count[11:0]),
    .ctl_credit     (ctl_credit[1:0]),
    .ctl_done       (ctl_done[0]),
    .ctl_idle       (ctl_idle[0]),
    .ctl_error      (ctl_error[0]),
    .ctl_root_valid (ctl_root_valid[0]),
    .ctl_root_index (ctl_root_index[10:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (lane_scan_out[3:0])
  );

  bvh_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .xi_valid       (xi_valid[3:2]),
    .xi_data        (xi_data[495:248]),
    .xo_valid       (xo_valid[3:2]),
    .xo_data        (xo_data[495:248]),
    .hist_valid     (hist_valid[1]),
    .hist_count     (hist_count[19:10]),
    .offs_valid     (offs_valid[1]),
    .offs_value     (offs_value[21:11]),
    .ctl_lane       (2'd1),
    .ctl_phase      (ctl_phase[5:3]),
    .ctl_start      (ctl_start[1]),
    .ctl_pass       (ctl_pass[5:3]),
    .ctl_count      (ctl_count[23:12]),
    .ctl_credit     (ctl_credit[3:2]),
    .ctl_done       (ctl_done[1]),
    .ctl_idle       (ctl_idle[1]),
    .ctl_error      (ctl_error[1]),
    .ctl_root_valid (ctl_root_valid[1]),
    .ctl_root_index (ctl_root_index[21:11]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (lane_scan_out[7:4])
  );

  bvh_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .xi_valid       (xi_valid[5:4]),
    .xi_data        (xi_data[743:496]),
    .xo_valid       (xo_valid[5:4]),
    .xo_data        (xo_data[743:496]),
    .hist_valid     (hist_valid[2]),
    .hist_count     (hist_count[29:20]),
    .offs_valid     (offs_valid[2]),
    .offs_value     (offs_value[32:22]),
    .ctl_lane       (2'd2),
    .ctl_phase      (ctl_phase[8:6]),
    .ctl_start      (ctl_start[2]),
    .ctl_pass       (ctl_pass[8:6]),
    .ctl_count      (ctl_count[35:24]),
    .ctl_credit     (ctl_credit[5:4]),
    .ctl_done       (ctl_done[2]),
    .ctl_idle       (ctl_idle[2]),
    .ctl_error      (ctl_error[2]),
    .ctl_root_valid (ctl_root_valid[2]),
    .ctl_root_index (ctl_root_index[32:22]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (lane_scan_out[11:8])
  );

  bvh_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .xi_valid       (xi_valid[7:6]),
    .xi_data        (xi_data[991:744]),
    .xo_valid       (xo_valid[7:6]),
    .xo_data        (xo_data[991:744]),
    .hist_valid     (hist_valid[3]),
    .hist_count     (hist_count[39:30]),
    .offs_valid     (offs_valid[3]),
    .offs_value     (offs_value[43:33]),
    .ctl_lane       (2'd3),
    .ctl_phase      (ctl_phase[11:9]),
    .ctl_start      (ctl_start[3]),
    .ctl_pass       (ctl_pass[11:9]),
    .ctl_count      (ctl_count[47:36]),
    .ctl_credit     (ctl_credit[7:6]),
    .ctl_done       (ctl_done[3]),
    .ctl_idle       (ctl_idle[3]),
    .ctl_error      (ctl_error[3]),
    .ctl_root_valid (ctl_root_valid[3]),
    .ctl_root_index (ctl_root_index[43:33]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (lane_scan_out[15:12])
  );

  assign lane_traffic = |traffic;
  assign record_arrival = phase == PHASE_SCATTER && |(received_valid & {LANES{2'b01}});

  // registers and the ring
  logic        reg_valid;
  logic        reg_write;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  bvh_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_reset     (~spine_rst_n),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  bvh_reg_file u_reg_file (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .busy            (busy),
    .phase           (phase),
    .draining        (draining),
    .box_error_set   (|lane_error),
    .desc_error_set  (desc_error_set),
    .build_done      (build_done),
    .build_cycles    (build_cycles),
    .conflict_cycles (conflict_cycles),
    .node_count      (node_count)
  );

  // the flow stitches the scan chains
  assign scan_out = '0;

endmodule
