module bvh_refit_slot
  import bvh_pkg::*;
#(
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

  // forwarding table: first arrivals of the last three cycles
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
  logic n_valid;
  logic [7:0] n_address;
  logic [99:0] n_record;
  logic hit_r;
  logic hit_m;
  logic hit_n;
  logic hit;
  logic [99:0] forward;

  assign hit_r = t_valid & r_valid & r_first & (r_address == t_address);
  assign hit_m = t_valid & m_valid & m_first & (m_address == t_address);
  assign hit_n = t_valid & n_valid & (n_address == t_address);
  assign hit = hit_r | hit_m | hit_n;
  assign forward = ({100{hit_r}} & r_body[99:0])
                 | ({100{hit_m}} & m_body[99:0])
                 | ({100{hit_n}} & n_record);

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
  logic c_valid;
  logic c_clk;
  logic [7:0] c_address;
  logic [10:0] c_first;
  logic [10:0] c_last;
  logic [5:0] c_first_prefix;
  logic [5:0] c_last_prefix;
  logic [10:0] c_left_child;
  logic [10:0] c_right_child;
  logic [71:0] c_box;
  logic c_at_start;
  logic c_at_end;
  logic [10:0] c_before_first;
  logic [10:0] c_span;

  assign m_second = m_valid & ~m_first;

  bvh_clock_gate u_gate_node (
    .clk          (clk),
    .enable       (m_second),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (c_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else
      c_valid <= m_second;
  end

  always_ff @(posedge c_clk) begin
    c_address <= m_address;
    c_first <= first;
    c_last <= last;
    c_first_prefix <= first_prefix;
    c_last_prefix <= last_prefix;
    c_left_child <= left_child;
    c_right_child <= right_child;
    c_box <= box;
    c_at_start <= first == 11'd0;
    c_at_end <= last == count_last;
    c_before_first <= first - 11'd1;
    c_span <= last - first;
  end

  logic [10:0] node;
  logic [10:0] node_next;

  assign node = {lane, c_address, SLOT};
  assign node_next = node + 11'd1;

  // size class: bit length of last - first
  logic [10:0] span_top;
  logic [3:0] size_class;

  for (genvar k = 0; k < 11; k++) begin : g_span_top
    if (k == 10) begin : g_msb
      assign span_top[k] = c_span[k];
    end else begin : g_lower
      assign span_top[k] = c_span[k] & ~|c_span[10:k+1];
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

  assign left_leaf = c_first == node;
  assign right_leaf = c_last == node_next;
  assign record = {size_class, right_leaf, c_right_child, left_leaf, c_left_child, c_box};

  // climb
  logic root;
  logic side;
  logic [10:0] parent;
  logic [10:0] far;
  logic [5:0] far_prefix;
  logic merged;

  bvh_refit_parent u_parent (
    .first        (c_first),
    .before_first (c_before_first),
    .last         (c_last),
    .at_start     (c_at_start),
    .at_end       (c_at_end),
    .first_prefix (c_first_prefix),
    .last_prefix  (c_last_prefix),
    .root         (root),
    .side         (side),
    .parent       (parent),
    .far          (far),
    .far_prefix   (far_prefix)
  );

  assign merged = c_valid;
  assign climb_valid = merged & ~root;
  assign climb = {parent, side, far_prefix, far, node, c_box};
  assign root_valid = merged & root;
  assign root_index = node;

  // node writes wait for a free port
  bvh_refit_queue #(
    .WIDTH (108),
    .DEPTH (WRITE_DEPTH)
  ) u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (merged),
    .push_data  ({c_address, record}),
    .pop        (drain),
    .head_valid (queue_valid),
    .head_data  (queue_head)
  );

  // table entry of three cycles ago
  logic n_clk;

  bvh_clock_gate u_gate_table (
    .clk          (clk),
    .enable       (m_valid & m_first),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (n_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      n_valid <= 1'b0;
    else
      n_valid <= m_valid & m_first;
  end

  always_ff @(posedge n_clk) begin
    n_address <= m_address;
    n_record <= m_body[99:0];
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

  always_comb begin
    write_next = write_base;
    if (arrival_valid)
      write_next = write_base - 4'd1;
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
  assign idle = ~t_valid & ~r_valid & ~m_valid & ~c_valid & ~queue_valid;

  // checks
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
