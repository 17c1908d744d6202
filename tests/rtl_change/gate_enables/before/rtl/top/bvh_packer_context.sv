module bvh_packer_context #(
  parameter logic [3:0] ID = 4'd0
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,

  input  logic         start,
  input  logic [10:0]  start_node,
  input  logic [10:0]  start_out,
  input  logic [3:0]   start_class,
  input  logic         start_mode_s,
  input  logic         start_leaf_root,

  output logic         request_valid,
  output logic         request_leaf,
  output logic [10:0]  request_index,
  output logic [7:0]   request_tag,
  input  logic         grant,

  input  logic         node_hit,
  input  logic [2:0]   node_slot,
  input  logic [99:0]  node_record,
  input  logic         leaf_hit,
  input  logic [2:0]   leaf_slot,
  input  logic [82:0]  leaf_record,

  output logic         busy,
  output logic         done,
  input  logic         take,
  input  logic         resume,
  input  logic         resume_mode_s,
  input  logic         out_write,
  input  logic [10:0]  out_value,
  output logic [1:0]   follow_kind,
  output logic [1:0]   follow_position,
  output logic [3:0]   follow_class,
  output logic [1:0]   follow_lane,
  output logic [10:0]  out_index,
  output logic [3:0]   node_class,
  output logic         mode_s,
  output logic [2:0]   child_count,
  output logic [7:0]   child_order,
  output logic [35:0]  origin,
  output logic [11:0]  exponent,
  output logic [287:0] slot_box,
  output logic [3:0]   slot_leaf,
  output logic [43:0]  slot_index,
  output logic [15:0]  slot_size,

  input  logic         bundle_write,
  input  logic [2:0]   bundle_write_count,
  input  logic [10:0]  bundle_write_out,
  input  logic [47:0]  bundle_write_entries,
  input  logic         bundle_reserve,
  input  logic         bundle_pop,
  output logic [2:0]   bundle_count,
  output logic         bundle_reserved,
  output logic [10:0]  bundle_top_node,
  output logic [10:0]  bundle_top_out,
  output logic         bundle_top_pair
);

  localparam logic [2:0] PARENT_SLOT = 3'd4;

  logic unit_clk;

  bvh_clock_gate u_unit_gate (
    .clk          (clk),
    .enable       (enable),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (unit_clk)
  );

  logic [10:0] node;
  logic        pbox_valid;
  logic        parent_need;
  logic        pair;
  logic        leaf_root;
  logic        out_valid;
  logic [3:0]  valid;
  logic [3:0]  pending;
  logic [23:0] refs [4];
  logic [71:0] box [4];
  logic [3:0]  size [4];
  logic [10:0] index [4];
  logic [1:0]  order [4];

  // response decode
  logic [3:0]  node_write;
  logic [3:0]  data_write;
  logic        parent_write;
  logic [71:0] incoming_box;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      node_write[s] = node_hit && node_slot == 3'(s);
      data_write[s] = node_write[s] || (leaf_hit && leaf_slot == 3'(s));
    end
  end

  assign parent_write = node_hit && node_slot == PARENT_SLOT;
  assign incoming_box = node_hit ? node_record[71:0] : leaf_record[71:0];

  // slot data, one gated register set per slot
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_clk;

    bvh_clock_gate u_gate (
      .clk          (clk),
      .enable       (enable && data_write[s]),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gclk         (slot_clk)
    );

    logic [71:0] box_q;
    logic [3:0]  size_q;

    always_ff @(posedge slot_clk) begin
      box_q <= incoming_box;
      size_q <= node_record[99:96];
    end

    assign box[s] = box_q;
    assign size[s] = size_q;

    logic [23:0] refs_q;

    always_ff @(posedge slot_clk) begin
      refs_q <= node_record[95:72];
    end

    assign refs[s] = refs_q;
  end

  // parent origin and exponents
  function automatic logic [11:0] exponents(input logic [71:0] grid_box);
    for (int axis = 0; axis < 3; axis++) begin
      logic [11:0] extent;
      extent = grid_box[36 + 12 * axis +: 12] - grid_box[12 * axis +: 12];
      if (extent >= 12'd2048)
        exponents[4 * axis +: 4] = 4'd4;
      else if (extent >= 12'd1024)
        exponents[4 * axis +: 4] = 4'd3;
      else if (extent >= 12'd512)
        exponents[4 * axis +: 4] = 4'd2;
      else if (extent >= 12'd256)
        exponents[4 * axis +: 4] = 4'd1;
      else
        exponents[4 * axis +: 4] = 4'd0;
    end
  endfunction

  logic        parent_clk;
  logic        origin_write;
  logic [71:0] record_box;
  logic [71:0] parent_box;
  logic [1:0]  follow_slot;

  assign origin_write = parent_write || (leaf_root && leaf_hit) || resume;
  assign record_box = parent_write ? node_record[71:0] : leaf_record[71:0];

  bvh_clock_gate u_parent_gate (
    .clk          (clk),
    .enable       (enable && origin_write),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (parent_clk)
  );

  // the whole parent box is kept, and the exponents are formed from it
  always_ff @(posedge parent_clk)
    parent_box <= resume ? box[follow_slot] : record_box;

  assign origin = parent_box[35:0];
  assign exponent = exponents(parent_box);

  // state after this cycle's responses
  logic [3:0]  valid_now;
  logic [3:0]  size_now [4];
  logic [23:0] refs_now [4];
  logic        pbox_now;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      valid_now[s] = valid[s] || data_write[s];
      size_now[s] = node_write[s] ? node_record[99:96] : size[s];
    end
    for (int s = 0; s < 4; s++)
      refs_now[s] = node_write[s] ? node_record[95:72] : refs[s];
    pbox_now = pbox_valid || origin_write;
  end

  // expansion: largest size class, first in slot order on a tie
  logic       complete;
  logic       expand;
  logic [1:0] expand_position;
  logic [1:0] expand_slot;
  logic [3:0] expand_hot;
  logic       found;

  always_comb begin
    logic [3:0] size_at [3];
    logic [2:0] candidate;
    logic [2:0] largest;
    complete = child_count != 3'd0;
    for (int s = 0; s < 4; s++)
      if (3'(s) < child_count && !valid_now[s])
        complete = 1'b0;
    for (int position = 0; position < 3; position++) begin
      candidate[position] = 3'(position) < child_count && !slot_leaf[order[position]];
      size_at[position] = size_now[order[position]];
    end

    // comparisons side by side; the earlier position wins a tie
    for (int position = 0; position < 3; position++) begin
      largest[position] = candidate[position];
      for (int other = 0; other < 3; other++)
        if (other != position && candidate[other]
            && (size_at[other] > size_at[position] || (size_at[other] == size_at[position] && other < position)))
          largest[position] = 1'b0;
    end
    found = |candidate;
    expand_position = 2'd0;
    expand_slot = 2'd0;
    expand_hot = 4'd0;
    for (int position = 0; position < 3; position++)
      if (largest[position]) begin
        expand_position = expand_position | 2'(position);
        expand_slot = expand_slot | order[position];
        for (int s = 0; s < 4; s++)
          if (order[position] == 2'(s))
            expand_hot[s] = 1'b1;
      end
    expand = busy && complete && child_count != 3'd4 && found;
  end

  logic [23:0] expand_refs;

  always_comb begin
    expand_refs = 24'd0;
    for (int s = 0; s < 3; s++)
      if (expand_hot[s])
        expand_refs = expand_refs | refs_now[s];
  end

  // The child to continue with is the last small one, else the smallest
  // growing one. It is chosen from the state after this cycle's responses and
  // registered, so the choice is ready in the first cycle of done.
  always_ff @(posedge unit_clk) begin
    logic [3:0] size_at [4];
    logic [3:0] minor;
    logic [3:0] growing;
    logic [3:0] last_small;
    logic [3:0] smallest;
    logic [3:0] pick;
    logic [1:0] position_next;
    logic [1:0] slot_next;
    logic [3:0] class_next;
    logic [1:0] lane_next;
    for (int position = 0; position < 4; position++) begin
      logic internal;
      internal = 3'(position) < child_count && !slot_leaf[order[position]];
      size_at[position] = size_now[order[position]];
      minor[position] = internal && size_at[position] <= 4'd2;
      growing[position] = internal && size_at[position] > 4'd2;
    end

    // comparisons side by side; the later position wins a tie
    for (int position = 0; position < 4; position++) begin
      last_small[position] = minor[position];
      smallest[position] = growing[position];
      for (int other = 0; other < 4; other++) begin
        if (other > position && minor[other])
          last_small[position] = 1'b0;
        if (other != position && growing[other]
            && (size_at[other] < size_at[position] || (size_at[other] == size_at[position] && other > position)))
          smallest[position] = 1'b0;
      end
    end
    pick = |minor ? last_small : smallest;

    position_next = 2'd0;
    slot_next = 2'd0;
    class_next = 4'd0;
    lane_next = 2'd0;
    for (int position = 0; position < 4; position++)
      if (pick[position]) begin
        position_next = position_next | 2'(position);
        slot_next = slot_next | order[position];
        class_next = class_next | size_at[position];
        lane_next = lane_next | index[order[position]][10:9];
      end
    follow_kind <= |minor ? 2'd1 : |growing ? 2'd2 : 2'd0;
    follow_position <= position_next;
    follow_slot <= slot_next;
    follow_class <= class_next;
    follow_lane <= lane_next;
  end

  // read requests, one a cycle
  logic [1:0] request_slot;
  logic       slot_request;

  always_comb begin
    slot_request = 1'b0;
    request_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (3'(s) < child_count && !valid[s] && !pending[s]) begin
        slot_request = 1'b1;
        request_slot = 2'(s);
      end
    end
  end

  assign request_valid = busy && (parent_need || slot_request);
  assign request_leaf = !parent_need && slot_leaf[request_slot];
  assign request_index = parent_need ? node : index[request_slot];
  assign request_tag = {ID, 1'b0, parent_need ? PARENT_SLOT : {1'b0, request_slot}};

  // control
  always_ff @(posedge unit_clk) begin
    if (!rst_n || clear) begin
      busy <= 1'b0;
      done <= 1'b0;
      out_valid <= 1'b0;
      parent_need <= 1'b0;
      pbox_valid <= 1'b0;
      child_count <= 3'd0;
      valid <= 4'd0;
      pending <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      node <= start_node;
      out_index <= start_out;
      node_class <= start_class;
      mode_s <= start_mode_s;
      leaf_root <= start_leaf_root;
      pair <= start_class == 4'd1;
      out_valid <= 1'b1;
      parent_need <= !start_leaf_root;
      pbox_valid <= 1'b0;
      valid <= 4'd0;
      pending <= 4'd0;
      order[0] <= 2'd0;
      order[1] <= 2'd1;
      slot_leaf[0] <= 1'b1;
      slot_leaf[1] <= 1'b1;
      if (start_leaf_root) begin
        child_count <= 3'd1;
        index[0] <= 11'd0;
      end else if (start_class == 4'd1) begin
        child_count <= 3'd2;
        index[0] <= start_node;
        index[1] <= start_node + 11'd1;
      end else begin
        child_count <= 3'd0;
      end
    end else if (take && resume) begin
      done <= 1'b0;
      node_class <= size[follow_slot];
      mode_s <= resume_mode_s;
      leaf_root <= 1'b0;
      out_valid <= 1'b0;
      parent_need <= 1'b0;
      pbox_valid <= 1'b1;
      valid <= 4'd0;
      pending <= 4'd0;
      child_count <= 3'd2;
      order[0] <= 2'd0;
      order[1] <= 2'd1;
      if (size[follow_slot] == 4'd1) begin
        slot_leaf[0] <= 1'b1;
        slot_leaf[1] <= 1'b1;
        index[0] <= index[follow_slot];
        index[1] <= index[follow_slot] + 11'd1;
      end else begin
        slot_leaf[0] <= refs[follow_slot][11];
        index[0] <= refs[follow_slot][10:0];
        slot_leaf[1] <= refs[follow_slot][23];
        index[1] <= refs[follow_slot][22:12];
      end
    end else if (take) begin
      busy <= 1'b0;
      done <= 1'b0;
      child_count <= 3'd0;
    end else if (busy) begin
      if (out_write)
        out_valid <= 1'b1;
      if (out_write)
        out_index <= out_value;
      pbox_valid <= pbox_now;
      valid <= valid_now;
      pending <= pending & ~data_write;
      if (grant && parent_need)
        parent_need <= 1'b0;
      else if (grant)
        pending[request_slot] <= 1'b1;
      for (int s = 0; s < 4; s++)
        if (leaf_hit && leaf_slot == 3'(s))
          index[s] <= leaf_record[82:72];
      if (parent_write && !pair) begin
        child_count <= 3'd2;
        slot_leaf[0] <= node_record[83];
        index[0] <= node_record[82:72];
        slot_leaf[1] <= node_record[95];
        index[1] <= node_record[94:84];
      end
      if (expand) begin
        child_count <= child_count + 3'd1;
        valid[expand_slot] <= 1'b0;
        slot_leaf[expand_slot] <= expand_refs[11];
        index[expand_slot] <= expand_refs[10:0];
        valid[child_count[1:0]] <= 1'b0;
        slot_leaf[child_count[1:0]] <= expand_refs[23];
        index[child_count[1:0]] <= expand_refs[22:12];
        for (int position = 1; position < 4; position++) begin
          if (2'(position) == expand_position + 2'd1)
            order[position] <= child_count[1:0];
          else if (2'(position) > expand_position + 2'd1)
            order[position] <= order[position - 1];
        end
      end
      done <= pbox_now && complete && !expand && (out_valid || out_write);
    end
  end

  // assembler view
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_box[72 * s +: 72] = box[s];
      slot_index[11 * s +: 11] = index[s];
      slot_size[4 * s +: 4] = size[s];
      child_order[2 * s +: 2] = order[s];
    end
  end

  // small children waiting for a context of this lane
  logic [10:0] bundle_node [4];
  logic        bundle_pair [4];
  logic [10:0] bundle_out;

  always_ff @(posedge unit_clk) begin
    if (!rst_n || clear) begin
      bundle_count <= 3'd0;
      bundle_reserved <= 1'b0;
    end else if (bundle_write) begin
      bundle_count <= bundle_write_count;
      bundle_reserved <= 1'b0;
      bundle_out <= bundle_write_out;
      for (int j = 0; j < 4; j++) begin
        bundle_node[j] <= bundle_write_entries[12 * j +: 11];
        bundle_pair[j] <= bundle_write_entries[12 * j + 11];
      end
    end else begin
      if (bundle_reserve)
        bundle_reserved <= 1'b1;
      if (bundle_pop)
        bundle_count <= bundle_count - 3'd1;
    end
  end

  assign bundle_top_node = bundle_node[bundle_count[1:0] - 2'd1];
  assign bundle_top_pair = bundle_pair[bundle_count[1:0] - 2'd1];
  assign bundle_top_out = bundle_out + {8'd0, bundle_count} - 11'd1;

endmodule
