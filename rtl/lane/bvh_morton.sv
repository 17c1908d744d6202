module bvh_morton
  import bvh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear_error,
  input  logic         in_valid,
  input  logic [203:0] in_data,
  output logic         write_valid,
  output logic [8:0]   write_position,
  output logic [112:0] write_record,
  output logic         error,
  output logic         idle
);

  logic header;
  logic header_load;

  assign header = in_data[203];
  assign header_load = in_valid & header;

  // grid scale
  logic scale_clk;
  logic [31:0] scale [3];

  bvh_clock_gate u_gate_scale (
    .clk          (clk),
    .enable       (header_load),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (header_load) begin
      scale[0] <= in_data[127:96];
      scale[1] <= in_data[159:128];
      scale[2] <= in_data[191:160];
    end
  end

  // A header runs the origin through both datapaths of each axis with its own
  // scale. On the maximum side the header's scale takes the value operand, so
  // each datapath has one multiplexed operand.
  logic [31:0] min_scale [3];
  logic [31:0] max_scale [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_operand
    assign min_scale[axis] = header ? in_data[96+32*axis +: 32] : scale[axis];
    assign max_scale[axis] = header ? in_data[32*axis +: 32] : scale[axis];
  end

  // control pipeline, one entry for each datapath stage
  logic [4:1] valid;
  logic [4:1] is_header;
  logic [10:0] index [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[3:1], in_valid};
  end

  always_ff @(posedge clk) begin
    is_header <= {is_header[3:1], header};
    index[1] <= in_data[202:192];
    for (int stage = 2; stage <= 4; stage++)
      index[stage] <= index[stage-1];
  end

  // snapping datapaths
  logic [2:0] min_fault;
  logic [2:0] max_fault;
  logic [11:0] min_cell [3];
  logic [11:0] max_cell [3];
  logic header_fault;
  logic own_fault;
  logic box_fault;

  assign own_fault = (|min_fault) | (|max_fault);
  assign box_fault = own_fault | header_fault;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    bvh_morton_snap #(
      .ROUND_UP (1'b0)
    ) u_min (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .value      (in_data[32*axis +: 32]),
      .scale      (min_scale[axis]),
      .header     (header_load),
      .force_full (box_fault),
      .fault      (min_fault[axis]),
      .grid_cell  (min_cell[axis])
    );

    bvh_morton_snap #(
      .ROUND_UP (1'b1)
    ) u_max (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .value      (in_data[96+32*axis +: 32]),
      .scale      (max_scale[axis]),
      .header     (header_load),
      .force_full (box_fault),
      .fault      (max_fault[axis]),
      .grid_cell  (max_cell[axis])
    );
  end

  // header fault, applied to every box that follows
  always_ff @(posedge clk) begin
    if (valid[4] && is_header[4])
      header_fault <= own_fault;
  end

  // sticky error
  always_ff @(posedge clk) begin
    if (!rst_n || clear_error)
      error <= 1'b0;
    else if (valid[4] && (own_fault || (!is_header[4] && header_fault)))
      error <= 1'b1;
  end

  // centroid and key
  logic [12:0] centroid_sum [3];
  logic [11:0] centroid [3];
  logic [29:0] key;

  for (genvar axis = 0; axis < 3; axis++) begin : g_centroid
    assign centroid_sum[axis] = {1'b0, min_cell[axis]} + {1'b0, max_cell[axis]};
    assign centroid[axis] = centroid_sum[axis][12:1];
  end

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_key
    assign key[3*bit_index+2] = centroid[0][bit_index+2];
    assign key[3*bit_index+1] = centroid[1][bit_index+2];
    assign key[3*bit_index] = centroid[2][bit_index+2];
  end

  // record for the sort bank
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= valid[4] & ~is_header[4];
  end

  always_ff @(posedge clk) begin
    write_position <= index[4][10:2];
    write_record <= {max_cell[2], max_cell[1], max_cell[0], min_cell[2], min_cell[1], min_cell[0], index[4], key};
  end

  assign idle = ~|valid & ~write_valid;

endmodule
