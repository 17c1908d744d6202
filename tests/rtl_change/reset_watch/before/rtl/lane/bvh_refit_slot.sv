module bvh_refit_slot #(
  parameter logic SLOT = 1'b0,
  parameter int WRITE_DEPTH = 5,
  parameter int CLIMB_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   lane,
  input  logic [10:0]  count_last,
  input  logic         arrival_valid,
  input  logic [7:0]   arrival_address,
  input  logic [100:0] arrival_body,
  output logic         write_ready,
  output logic         climb_ready,
  input  logic         climb_pop,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_address,
  output logic [99:0]  sram_wdata,
  input  logic [99:0]  sram_rdata,
  output logic         climb_valid,
  output logic [111:0] climb,
  output logic         root_valid,
  output logic [10:0]  root_index,
  output logic         idle
);

  // test stage
  logic t_valid;
  logic t_clk;
  logic [7:0] t_address;
  logic [100:0] t_body;

  bvh_clock_gate u_gate_test (
    .clk          (clk),
    .enable       (arrival_valid),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (t_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      t_valid <= 1'b0;
    else
      t_valid <= arrival_valid;
  end

  always_ff @(posedge t_clk) begin
    t_address <= arrival_address;
    t_body <= arrival_body;
  end

  // sibling flags, one per parent of this parity
  logic [255:0] flags;
  logic flag;

  assign flag = flags[t_address];

  always_ff @(posedge clk) begin
    if (start)
      flags <= '0;
    else if (t_valid)
      flags[t_address] <= 1'b1;
  end

  // Forwarding table: the first arrivals of the last three cycles, held in
  // the access and merge stages and one more register. A sibling that finds
  // its parent here skips the SRAM read, which leaves the port to node writes.
  logic r_valid;
  logic r_first;
  logic r_hit;
  logic [7:0] r_address;
  logic [100:0] r_body;
  logic [99:0] r_forward;
  logic m_valid;
  logic m_first;
  logic m_hit;
  logic [7:0] m_address;
  logic [100:0] m_body;
  logic [99:0] m_forward;
  logic third_valid;
  logic [7:0] third_address;
  logic [99:0] third_record;
  logic hit_r;
  logic hit_m;
  logic hit_third;
  logic hit;
  logic [99:0] forward;

  assign hit_r = t_valid & r_valid & r_first & (r_address == t_address);
  assign hit_m = t_valid & m_valid & m_first & (m_address == t_address);
  assign hit_third = t_valid & third_valid & (third_address == t_address);
  assign hit = hit_r | hit_m | hit_third;
  assign forward = ({100{hit_r}} & r_body[99:0])
                 | ({100{hit_m}} & m_body[99:0])
                 | ({100{hit_third}} & third_record);

  // access stage
  logic r_clk;
  logic r_forward_clk;

  bvh_clock_gate u_gate_access (
    .clk          (clk),
    .enable       (t_valid),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (r_clk)
  );

  bvh_clock_gate u_gate_access_forward (
    .clk          (clk),
    .enable       (hit),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (r_forward_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      r_valid <= 1'b0;
    else
      r_valid <= t_valid;
  end

  always_ff @(posedge r_clk) begin
    r_first <= ~flag;
    r_hit <= hit;
    r_address <= t_address;
    r_body <= t_body;
  end

  always_ff @(posedge r_forward_clk) begin
    r_forward <= forward;
  end

  // port: reads and first-arrival writes go first, node writes fill the gaps
  logic write_first;
  logic read_partner;
  logic drain;
  logic queue_valid;
  logic [107:0] queue_head;

  assign write_first = r_valid & r_first;
  assign read_partner = r_valid & ~r_first & ~r_hit;
  assign drain = ~write_first & ~read_partner & queue_valid;

  assign sram_ce = write_first | read_partner | drain;
  assign sram_we = write_first | drain;
  assign sram_address = (write_first | read_partner) ? r_address : queue_head[107:100];
  assign sram_wdata = write_first ? r_body[99:0] : queue_head[99:0];

  // merge stage
  logic m_clk;
  logic m_forward_clk;

  bvh_clock_gate u_gate_merge (
    .clk          (clk),
    .enable       (r_valid),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (m_clk)
  );

  bvh_clock_gate u_gate_merge_forward (
    .clk          (clk),
    .enable       (r_valid & r_hit),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (m_forward_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else
      m_valid <= r_valid;
  end

  always_ff @(posedge m_clk) begin
    m_first <= r_first;
    m_hit <= r_hit;
    m_address <= r_address;
    m_body <= r_body;
  end

  always_ff @(posedge m_forward_clk) begin
    m_forward <= r_forward;
  end

  // partner record and the two children
  logic [99:0] partner;
  logic [10:0] first;
  logic [10:0] last;
  logic [5:0] first_prefix;
  logic [5:0] last_prefix;
  logic [10:0] left_child;
  logic [10:0] right_child;

  assign partner = m_hit ? m_forward : sram_rdata;

  always_comb begin
    if (m_body[100]) begin
      first = partner[93:83];
      first_prefix = partner[99:94];
      left_child = partner[82:72];
      last = m_body[93:83];
      last_prefix = m_body[99:94];
      right_child = m_body[82:72];
    end else begin
      first = m_body[93:83];
      first_prefix = m_body[99:94];
      left_child = m_body[82:72];
      last = partner[93:83];
      last_prefix = partner[99:94];
      right_child = partner[82:72];
    end
  end

  // union box
  logic [71:0] box;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (partner[12*axis +: 12] < m_body[12*axis +: 12])
        box[12*axis +: 12] = partner[12*axis +: 12];
      else
        box[12*axis +: 12] = m_body[12*axis +: 12];
      if (partner[36 + 12*axis +: 12] > m_body[36 + 12*axis +: 12])
        box[36 + 12*axis +: 12] = partner[36 + 12*axis +: 12];
      else
        box[36 + 12*axis +: 12] = m_body[36 + 12*axis +: 12];
    end
  end

  // node stage: the merged range, after the SRAM read path
  logic m_second;
  logic n_valid;
  logic n_clk;
  logic [7:0] n_address;
  logic [10:0] n_first;
  logic [10:0] n_last;
  logic [5:0] n_first_prefix;
  logic [5:0] n_last_prefix;
  logic [10:0] n_left_child;
  logic [10:0] n_right_child;
  logic [71:0] n_box;
  logic n_at_start;
  logic n_at_end;
  logic [10:0] n_before_first;
  logic [10:0] n_span;

  assign m_second = m_valid & ~m_first;

  bvh_clock_gate u_gate_node (
    .clk          (clk),
    .enable       (m_second),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (n_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      n_valid <= 1'b0;
    else
      n_valid <= m_second;
  end

  always_ff @(posedge n_clk) begin
    n_address <= m_address;
    n_first <= first;
    n_last <= last;
    n_first_prefix <= first_prefix;
    n_last_prefix <= last_prefix;
    n_left_child <= left_child;
    n_right_child <= right_child;
    n_box <= box;
    n_at_start <= first == 11'd0;
    n_at_end <= last == count_last;
    n_before_first <= first - 11'd1;
    n_span <= last - first;
  end

  logic [10:0] node;
  logic [10:0] node_next;

  assign node = {lane, n_address, SLOT};
  assign node_next = node + 11'd1;

  // size class: bit length of last - first
  logic [10:0] span_top;
  logic [3:0] size_class;

  for (genvar k = 0; k < 11; k++) begin : g_span_top
    if (k == 10) begin : g_msb
      assign span_top[k] = n_span[k];
    end else begin : g_lower
      assign span_top[k] = n_span[k] & ~|n_span[10:k+1];
    end
  end

  always_comb begin
    size_class = 4'd0;
    for (int k = 0; k < 11; k++)
      size_class = size_class | ({4{span_top[k]}} & 4'(k + 1));
  end

  // node record
  logic left_leaf;
  logic right_leaf;
  logic [99:0] record;

  assign left_leaf = n_first == node;
  assign right_leaf = n_last == node_next;
  assign record = {size_class, right_leaf, n_right_child, left_leaf, n_left_child, n_box};

  // climb
  logic root;
  logic side;
  logic [10:0] parent;
  logic [10:0] far;
  logic [5:0] far_prefix;

  bvh_refit_parent u_parent (
    .first        (n_first),
    .before_first (n_before_first),
    .last         (n_last),
    .at_start     (n_at_start),
    .at_end       (n_at_end),
    .first_prefix (n_first_prefix),
    .last_prefix  (n_last_prefix),
    .root         (root),
    .side         (side),
    .parent       (parent),
    .far          (far),
    .far_prefix   (far_prefix)
  );

  assign climb_valid = n_valid & ~root;
  assign climb = {parent, side, far_prefix, far, node, n_box};
  assign root_valid = n_valid & root;
  assign root_index = node;

  // node writes wait for a free port
  bvh_refit_queue #(
    .WIDTH (108),
    .DEPTH (WRITE_DEPTH)
  ) u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (n_valid),
    .push_data  ({n_address, record}),
    .pop        (drain),
    .head_valid (queue_valid),
    .head_data  (queue_head)
  );

  // table entry of three cycles ago
  logic third_clk;

  bvh_clock_gate u_gate_table (
    .clk          (clk),
    .enable       (m_valid & m_first),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (third_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      third_valid <= 1'b0;
    else
      third_valid <= m_valid & m_first;
  end

  always_ff @(posedge third_clk) begin
    third_address <= m_address;
    third_record <= m_body[99:0];
  end

  // Room in the write queue and in the climb queue of this slot is booked
  // when an arrival enters the slot. It is given back when the arrival
  // turns out to be a first arrival, when its node write drains, when its
  // climb leaves the queue, or at the root. A local arrival needs two free
  // entries, so that one is always left for an inbound arrival, which
  // cannot wait.
  logic r_first_valid;
  logic [3:0] write_budget;
  logic [3:0] climb_budget;
  logic [3:0] write_base;
  logic [3:0] climb_base;
  logic [3:0] write_next;
  logic [3:0] climb_next;

  assign r_first_valid = r_valid & r_first;

  // add the early terms first, the admission and the pop arrive late
  assign write_base = write_budget + 4'(r_first_valid) + 4'(drain);
  assign climb_base = climb_budget + 4'(r_first_valid) + 4'(root_valid);

  assign write_next = arrival_valid ? write_base - 4'd1 : write_base;

  always_comb begin
    case ({climb_pop, arrival_valid})
      2'b10: climb_next = climb_base + 4'd1;
      2'b01: climb_next = climb_base - 4'd1;
      default: climb_next = climb_base;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_budget <= 4'(WRITE_DEPTH);
      climb_budget <= 4'(CLIMB_DEPTH);
    end else begin
      write_budget <= write_next;
      climb_budget <= climb_next;
    end
  end

  assign write_ready = write_budget >= 4'd2;
  assign climb_ready = climb_budget >= 4'd2;
  assign idle = ~t_valid & ~r_valid & ~m_valid & ~n_valid & ~queue_valid;

  // Parents whose second child has arrived, kept for the checks only.
  // Synthesis drops it together with the assertions.
  logic [255:0] complete;

  always_ff @(posedge clk) begin
    if (start)
      complete <= '0;
    else if (t_valid & flag)
      complete[t_address] <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      hit_on_flag: assert (!(hit & ~flag));
      never_third: assert (!(t_valid & complete[t_address]));
      write_room: assert (!(arrival_valid & (write_budget == 4'd0)));
      climb_room: assert (!(arrival_valid & ~climb_pop & (climb_budget == 4'd0)));
    end
  end

endmodule
