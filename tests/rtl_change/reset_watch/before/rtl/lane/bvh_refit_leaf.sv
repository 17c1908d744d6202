module bvh_refit_leaf
  import bvh_pkg::*;
#(
  parameter int LEAF_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   lane,
  input  logic [11:0]  count,
  input  logic [10:0]  count_last,
  input  logic [29:0]  low_key,
  input  logic [29:0]  high_key,
  input  logic         queue_pop,
  output logic         leaf_read,
  output logic [8:0]   leaf_position,
  input  logic [101:0] leaf_record,
  output logic         arrival_valid,
  output logic [111:0] arrival,
  output logic         done,
  output logic         idle
);

  // leaves of this lane
  logic [12:0] excess;
  logic [9:0] start_total;

  assign excess = {1'b0, count} - {2'b0, lane, 9'd0};

  always_comb begin
    if (excess[12])
      start_total = 10'd0;
    else if (excess > 13'(LANE_RECORDS))
      start_total = 10'(LANE_RECORDS);
    else
      start_total = excess[9:0];
  end

  // reader: a leaf is read only if the leaf queue has room for it and for
  // every leaf still in the pipeline
  logic [9:0] total;
  logic [9:0] next_position;
  logic [10:0] end_position;
  logic [29:0] next_lane_key;
  logic [$clog2(LEAF_DEPTH+1)-1:0] credits;
  logic reading;
  logic read_fire;

  assign reading = next_position != total;
  assign read_fire = reading & (credits != '0);
  assign leaf_read = read_fire;
  assign leaf_position = next_position[8:0];
  assign done = ~reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      next_position <= '0;
      credits <= '0;
    end else if (start) begin
      total <= start_total;
      next_position <= '0;
      credits <= ($clog2(LEAF_DEPTH+1))'(LEAF_DEPTH);
    end else begin
      if (read_fire)
        next_position <= next_position + 10'd1;
      credits <= queue_pop ? credits - ($clog2(LEAF_DEPTH+1))'(read_fire) + 1'b1
                           : credits - ($clog2(LEAF_DEPTH+1))'(read_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_lane_key <= high_key;
      end_position <= {lane, 9'd0} + {1'b0, start_total};
    end
  end

  // fetch stage
  logic fetch_valid;
  logic [8:0] fetch_position;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= read_fire;
  end

  always_ff @(posedge clk) begin
    if (read_fire)
      fetch_position <= next_position[8:0];
  end

  // Equal keys fall back to the position bits. For positions g and g + 1 the
  // prefix is 40 minus the trailing zeros of g + 1.
  logic hold_valid;
  logic [29:0] lower_key;
  logic [29:0] upper_key;
  logic [10:0] upper_position;
  logic [29:0] difference;
  logic [29:0] key_top;
  logic [10:0] position_low;
  logic [5:0] key_prefix;
  logic [5:0] position_prefix;
  logic [5:0] prefix;
  logic flush;

  assign upper_key = fetch_valid ? leaf_record[29:0] : next_lane_key;
  assign upper_position = fetch_valid ? {lane, fetch_position} : end_position;
  assign difference = lower_key ^ upper_key;
  assign flush = hold_valid & ~fetch_valid & ~reading;

  // one-hot first differing bit and lowest set position bit, kept flat
  for (genvar k = 0; k < 30; k++) begin : g_key_top
    if (k == 29) begin : g_msb
      assign key_top[k] = difference[k];
    end else begin : g_lower
      assign key_top[k] = difference[k] & ~|difference[29:k+1];
    end
  end

  for (genvar k = 0; k < 11; k++) begin : g_position_low
    if (k == 0) begin : g_lsb
      assign position_low[k] = upper_position[k];
    end else begin : g_upper
      assign position_low[k] = upper_position[k] & ~|upper_position[k-1:0];
    end
  end

  always_comb begin
    key_prefix = 6'd0;
    for (int k = 0; k < 30; k++)
      key_prefix = key_prefix | ({6{key_top[k]}} & 6'(29 - k));
    position_prefix = 6'd0;
    for (int k = 0; k < 11; k++)
      position_prefix = position_prefix | ({6{position_low[k]}} & 6'(40 - k));
  end

  assign prefix = (difference != '0) ? key_prefix : position_prefix;

  // hold stage: the newest leaf waits for the key after it
  logic hold_clk;
  logic [71:0] hold_box;
  logic [8:0] hold_position;
  logic [5:0] hold_prefix;

  bvh_clock_gate u_gate_hold (
    .clk          (clk),
    .enable       (fetch_valid | start),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (hold_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (fetch_valid)
      hold_valid <= 1'b1;
    else if (flush)
      hold_valid <= 1'b0;
  end

  always_ff @(posedge hold_clk) begin
    lower_key <= start ? low_key : leaf_record[29:0];
    hold_box <= leaf_record[101:30];
    hold_position <= fetch_position;
    hold_prefix <= prefix;
  end

  // ready stage: both end prefixes known
  logic finish;
  logic ready_valid;
  logic ready_clk;
  logic [71:0] ready_box;
  logic [10:0] ready_leaf;
  logic [10:0] ready_before;
  logic ready_at_start;
  logic ready_at_end;
  logic [5:0] ready_low_prefix;
  logic [5:0] ready_high_prefix;
  logic [10:0] hold_leaf;

  assign finish = hold_valid & (fetch_valid | flush);
  assign hold_leaf = {lane, hold_position};

  bvh_clock_gate u_gate_ready (
    .clk          (clk),
    .enable       (finish),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (ready_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_valid <= 1'b0;
    else
      ready_valid <= finish;
  end

  always_ff @(posedge ready_clk) begin
    ready_box <= hold_box;
    ready_leaf <= hold_leaf;
    ready_before <= hold_leaf - 11'd1;
    ready_at_start <= hold_leaf == 11'd0;
    ready_at_end <= hold_leaf == count_last;
    ready_low_prefix <= hold_prefix;
    ready_high_prefix <= prefix;
  end

  // parent of the leaf
  logic root;
  logic side;
  logic [10:0] parent;
  logic [10:0] far;
  logic [5:0] far_prefix;

  bvh_refit_parent u_parent (
    .first        (ready_leaf),
    .before_first (ready_before),
    .last         (ready_leaf),
    .at_start     (ready_at_start),
    .at_end       (ready_at_end),
    .first_prefix (ready_low_prefix),
    .last_prefix  (ready_high_prefix),
    .root         (root),
    .side         (side),
    .parent       (parent),
    .far          (far),
    .far_prefix   (far_prefix)
  );

  assign arrival_valid = ready_valid;
  assign arrival = {parent, side, far_prefix, far, ready_leaf, ready_box};
  assign idle = ~fetch_valid & ~hold_valid & ~ready_valid;

  // a leaf root only occurs for one box, which skips refit
  always @(posedge clk) begin
    if (rst_n)
      leaf_not_root: assert (!(ready_valid & root));
  end

endmodule
