module bvh_lane
  import bvh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   xi_valid,
  input  logic [247:0] xi_data,
  output logic [1:0]   xo_valid,
  output logic [247:0] xo_data,
  output logic         hist_valid,
  output logic [9:0]   hist_count,
  input  logic         offs_valid,
  input  logic [10:0]  offs_value,
  input  logic [1:0]   ctl_lane,
  input  logic [2:0]   ctl_phase,
  input  logic         ctl_start,
  input  logic [2:0]   ctl_pass,
  input  logic [11:0]  ctl_count,
  input  logic [1:0]   ctl_credit,
  output logic         ctl_done,
  output logic         ctl_idle,
  output logic         ctl_error,
  output logic         ctl_root_valid,
  output logic [10:0]  ctl_root_index,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // reset stage
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  logic [1:0] in_valid;
  logic [247:0] in_data;
  logic offset_valid;
  logic [10:0] offset_value;
  logic [1:0] lane;
  logic [2:0] phase;
  logic start;
  logic [2:0] pass;
  logic [11:0] count;
  logic [1:0] credit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= '0;
      offset_valid <= 1'b0;
      phase <= PHASE_IDLE;
      start <= 1'b0;
      credit <= '0;
    end else begin
      in_valid <= xi_valid;
      offset_valid <= offs_valid;
      phase <= ctl_phase;
      start <= ctl_start;
      credit <= ctl_credit;
    end
  end

  always_ff @(posedge clk) begin
    offset_value <= offs_value;
    lane <= ctl_lane;
    pass <= ctl_pass;
    count <= ctl_count;
  end

  // phase decode
  logic build;
  logic load;
  logic scatter;
  logic refit;
  logic pack;

  assign build = phase != PHASE_IDLE;
  assign load = phase == PHASE_LOAD;
  assign scatter = phase == PHASE_SCATTER;
  assign refit = phase == PHASE_REFIT;
  assign pack = phase == PHASE_PACK;

  // coarse clock gates, the build gate also serves the port data registers
  logic build_clk;
  logic morton_clk;
  logic refit_clk;

  bvh_clock_gate u_gate_build (
    .clk          (clk),
    .enable       (build),
    .reset_active (~reset_n),
    .scan_en      (scan_en),
    .gclk         (build_clk)
  );

  bvh_clock_gate u_gate_morton (
    .clk          (clk),
    .enable       (load),
    .reset_active (~reset_n),
    .scan_en      (scan_en),
    .gclk         (morton_clk)
  );

  bvh_clock_gate u_gate_refit (
    .clk          (clk),
    .enable       (refit | pack),
    .reset_active (~reset_n),
    .scan_en      (scan_en),
    .gclk         (refit_clk)
  );

  // Inbound words arrive only while a build runs. The refit boundary word comes
  // with the refit start, while the registered phase still shows scatter.
  always_ff @(posedge build_clk) begin
    in_data <= xi_data;
  end

  // Morton unit
  logic morton_valid;
  logic [8:0] morton_position;
  logic [112:0] morton_record;
  logic morton_error;
  logic morton_idle;

  bvh_morton u_morton (
    .clk            (morton_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .clear_error    (start & load),
    .in_valid       (in_valid[0] & load),
    .in_data        (in_data[203:0]),
    .write_valid    (morton_valid),
    .write_position (morton_position),
    .write_record   (morton_record),
    .error          (morton_error),
    .idle           (morton_idle)
  );

  // sort bank
  logic sort_valid;
  logic [123:0] sort_data;
  logic leaf_read;
  logic [8:0] leaf_position;
  logic [112:0] leaf_record;
  logic sort_done;
  logic sort_idle;
  logic refit_leaf_read;
  logic [8:0] refit_leaf_position;

  assign leaf_read = refit ? refit_leaf_read : pack & in_valid[1];
  assign leaf_position = refit ? refit_leaf_position : in_data[132:124];

  bvh_sort_bank u_sort_bank (
    .clk           (build_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .lane          (lane),
    .phase         (phase),
    .start         (start),
    .pass          (pass),
    .count         (count),
    .credit        (credit),
    .load_valid    (morton_valid),
    .load_position (morton_position),
    .load_record   (morton_record),
    .in_valid      (in_valid & {2{scatter}}),
    .in_record     ({in_data[236:124], in_data[112:0]}),
    .in_address    ({in_data[245:238], in_data[121:114]}),
    .out_valid     (sort_valid),
    .out_data      (sort_data),
    .hist_valid    (hist_valid),
    .hist_count    (hist_count),
    .offs_valid    (offset_valid),
    .offs_value    (offset_value),
    .leaf_read     (leaf_read),
    .leaf_position (leaf_position),
    .leaf_record   (leaf_record),
    .done          (sort_done),
    .idle          (sort_idle)
  );

  // refit unit
  logic [1:0] refit_valid;
  logic [247:0] refit_data;
  logic [99:0] node_record;
  logic refit_done;
  logic refit_idle;
  logic root_valid;
  logic [10:0] root_index;

  bvh_refit u_refit (
    .clk           (refit_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .lane          (lane),
    .phase         (phase),
    .start         (start),
    .count         (count),
    .in_valid      (in_valid & {2{refit}}),
    .in_data       (in_data),
    .out_valid     (refit_valid),
    .out_data      (refit_data),
    .credit        (credit),
    .leaf_read     (refit_leaf_read),
    .leaf_position (refit_leaf_position),
    .leaf_record   (leaf_record),
    .node_read     (pack & in_valid[0]),
    .node_index    (in_data[8:0]),
    .node_record   (node_record),
    .done          (refit_done),
    .idle          (refit_idle),
    .root_valid    (root_valid),
    .root_index    (root_index)
  );

  // pack tags, carried while the SRAMs read
  logic [1:0] pack_valid;
  logic [7:0] node_tag;
  logic [7:0] leaf_tag;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pack_valid <= '0;
    else
      pack_valid <= in_valid & {2{pack}};
  end

  always_ff @(posedge build_clk) begin
    node_tag <= in_data[18:11];
    leaf_tag <= in_data[142:135];
  end

  // outbound register
  logic [1:0] out_valid;
  logic [247:0] out_data;

  assign out_valid = scatter ? {1'b0, sort_valid} : refit ? refit_valid : pack ? pack_valid : 2'b00;
  assign out_data[123:0] = scatter ? sort_data : refit ? refit_data[123:0] : {16'b0, node_tag, node_record};
  assign out_data[247:124] = refit ? refit_data[247:124] : {33'b0, leaf_tag, leaf_record[40:30], leaf_record[112:41]};

  always_ff @(posedge clk) begin
    if (!reset_n)
      xo_valid <= '0;
    else
      xo_valid <= out_valid;
  end

  always_ff @(posedge build_clk) begin
    xo_data <= out_data;
  end

  // control outputs
  logic lane_idle;

  assign lane_idle = morton_idle & sort_idle & refit_idle & ~|in_valid & ~|pack_valid & ~|xo_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_done <= 1'b0;
      ctl_idle <= 1'b1;
      ctl_error <= 1'b0;
      ctl_root_valid <= 1'b0;
    end else begin
      ctl_done <= ~start & ((scatter & sort_done) | (refit & refit_done));
      ctl_idle <= ~start & lane_idle;
      ctl_error <= morton_error;
      ctl_root_valid <= refit & root_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      ctl_root_index <= '0;
    else if (refit && root_valid)
      ctl_root_index <= root_index;
  end

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
