module bvh_packer_assembler #(
  parameter int LIST_DEPTH = 16
) (
  input  logic          clk,
  input  logic          enable,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear,

  input  logic [3:0]    group_valid,
  output logic [3:0]    group_taken,
  input  logic [7:0]    group_source,
  input  logic [3:0]    group_continued,
  input  logic [7:0]    group_follow,
  input  logic [43:0]   group_out,
  input  logic [15:0]   group_class,
  input  logic [3:0]    group_mode_s,
  input  logic [11:0]   group_count,
  input  logic [31:0]   group_order,
  input  logic [143:0]  group_origin,
  input  logic [47:0]   group_exponent,
  input  logic [1151:0] group_box,
  input  logic [15:0]   group_leaf,
  input  logic [175:0]  group_index,
  input  logic [63:0]   group_size,
  input  logic [47:0]   group_pushes,
  input  logic [11:0]   group_minors,
  input  logic [11:0]   group_growings,

  input  logic [10:0]   next_out,
  input  logic [19:0]   list_count,

  output logic          line_valid,
  input  logic          line_ready,
  output logic [383:0]  line_data,
  output logic [10:0]   line_tag,

  output logic          fire,
  output logic [3:0]    fire_context,
  output logic [3:0]    fire_class,
  output logic [2:0]    internal_count,
  output logic [11:0]   push_count,
  output logic [415:0]  push_entries,
  output logic [2:0]    pushed,
  output logic [2:0]    small_count,
  output logic [47:0]   small_entries,
  output logic          out_write,
  output logic [10:0]   out_value
);

  logic unit_clk;

  bvh_clock_gate u_unit_gate (
    .clk          (clk),
    .enable       (enable),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (unit_clk)
  );

  // stage a: one held group record a cycle
  logic        held;
  logic [1:0]  pointer;
  logic [1:0]  chosen;
  logic        any_valid;
  logic        advance;

  always_comb begin
    any_valid = 1'b0;
    chosen = pointer;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] candidate;
      candidate = pointer + 2'(i);
      if (group_valid[candidate]) begin
        any_valid = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign advance = any_valid && (!held || fire);

  always_comb begin
    for (int g = 0; g < 4; g++)
      group_taken[g] = advance && chosen == 2'(g);
  end

  logic        stage_clk;
  logic [3:0]  node_context;
  logic [10:0] node_out;
  logic [3:0]  node_class;
  logic        node_mode_s;
  logic [2:0]  node_count;
  logic [35:0] origin;
  logic [11:0] exponent;
  logic [71:0] child_box [4];
  logic        child_leaf [4];
  logic [10:0] child_index [4];
  logic [3:0]  child_size [4];
  logic        continued;
  logic [1:0]  continued_position;
  logic [11:0] node_pushes;
  logic [2:0]  node_minors;
  logic [2:0]  node_growings;

  bvh_clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (enable && advance),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (stage_clk)
  );

  // children in slot order
  always_ff @(posedge stage_clk) begin
    for (int g = 0; g < 4; g++)
      if (chosen == 2'(g)) begin
        node_context <= {2'(g), group_source[2 * g +: 2]};
        node_out <= group_out[11 * g +: 11];
        node_class <= group_class[4 * g +: 4];
        node_mode_s <= group_mode_s[g];
        node_count <= group_count[3 * g +: 3];
        continued <= group_continued[g];
        continued_position <= group_follow[2 * g +: 2];
        node_pushes <= group_pushes[12 * g +: 12];
        node_minors <= group_minors[3 * g +: 3];
        node_growings <= group_growings[3 * g +: 3];
        origin <= group_origin[36 * g +: 36];
        exponent <= group_exponent[12 * g +: 12];
        for (int position = 0; position < 4; position++) begin
          for (int slot = 0; slot < 4; slot++) begin
            if (group_order[8 * g + 2 * position +: 2] == 2'(slot)) begin
              child_box[position] <= group_box[288 * g + 72 * slot +: 72];
              child_leaf[position] <= group_leaf[4 * g + slot];
              child_index[position] <= group_index[44 * g + 11 * slot +: 11];
              child_size[position] <= group_size[16 * g + 4 * slot +: 4];
            end
          end
        end
      end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n || clear) begin
      held <= 1'b0;
      pointer <= 2'd0;
    end else begin
      if (advance)
        held <= 1'b1;
      else if (fire)
        held <= 1'b0;
      if (advance)
        pointer <= chosen + 2'd1;
    end
  end

  // stage b: children
  logic [3:0]  present;
  logic [3:0]  internal;
  logic [3:0]  minor;
  logic [3:0]  growing;
  logic [10:0] child_out [4];
  logic [1:0]  rank [4];
  logic [1:0]  lane [4];
  logic [1:0]  place [4];

  always_comb begin
    logic [2:0] small_before;
    logic [2:0] growing_before;
    for (int i = 0; i < 4; i++) begin
      present[i] = 3'(i) < node_count;
      internal[i] = present[i] && !child_leaf[i];
      minor[i] = internal[i] && child_size[i] <= 4'd2 && !(continued && continued_position == 2'(i));
      growing[i] = internal[i] && child_size[i] > 4'd2 && !(continued && continued_position == 2'(i));
    end
    small_before = 3'd0;
    growing_before = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (minor[i])
        child_out[i] = next_out + {8'd0, small_before};
      else if (growing[i])
        child_out[i] = next_out + {8'd0, node_minors} + {8'd0, growing_before};
      else
        child_out[i] = next_out + {8'd0, node_minors} + {8'd0, node_growings};
      small_before = small_before + {2'd0, minor[i]};
      growing_before = growing_before + {2'd0, growing[i]};
    end
    small_count = node_minors;
    pushed = node_growings;
    internal_count = node_minors + node_growings + {2'd0, continued};
  end

  // small children stay with the context, in slot order
  always_comb begin
    logic [2:0] slot;
    small_entries = 48'd0;
    slot = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (minor[i]) begin
        // constant positions, because verilator misreads a variable
        // part-select write once yosys has written it out
        for (int s = 0; s < 4; s++)
          if (slot[1:0] == 2'(s))
            small_entries[12 * s +: 12] = {child_size[i] == 4'd1, child_index[i]};
        slot = slot + 3'd1;
      end
    end
  end

  // growing children: largest size class deepest, each to its own lane
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rank[j] = 2'd0;
      for (int i = 0; i < 4; i++)
        if (i != j && growing[i] && (child_size[i] > child_size[j] || (child_size[i] == child_size[j] && i < j)))
          rank[j] = rank[j] + 2'd1;
      lane[j] = node_mode_s ? node_context[3:2] : child_index[j][10:9];
    end
    for (int j = 0; j < 4; j++) begin
      place[j] = 2'd0;
      for (int i = 0; i < 4; i++)
        if (growing[i] && lane[i] == lane[j] && rank[i] < rank[j])
          place[j] = place[j] + 2'd1;
    end
  end

  logic room;

  always_comb begin
    push_count = node_pushes;
    push_entries = 416'd0;
    for (int l = 0; l < 4; l++)
      for (int j = 0; j < 4; j++)
        if (growing[j] && lane[j] == 2'(l)) begin
          for (int m = 0; m < 4; m++)
            if (place[j] == 2'(m))
              push_entries[104 * l + 26 * m +: 26] = {child_size[j], child_out[j], child_index[j]};
        end
    room = 1'b1;
    for (int l = 0; l < 4; l++)
      if ({1'b0, list_count[5 * l +: 5]} + {3'd0, push_count[3 * l +: 3]} > 6'(LIST_DEPTH))
        room = 1'b0;
  end

  assign out_write = fire && continued;
  assign out_value = child_out[continued_position];
  assign line_valid = held && room;
  assign fire = held && room && line_ready;
  assign fire_context = node_context;
  assign fire_class = node_class;
  assign line_tag = node_out;

  // quantized line
  always_comb begin
    line_data = 384'd0;
    line_data[35:0] = origin;
    line_data[47:36] = exponent;
    line_data[50:48] = node_count;
    for (int i = 0; i < 4; i++) begin
      for (int axis = 0; axis < 3; axis++) begin
        logic [7:0] low;
        logic [7:0] high;
        low = 8'((child_box[i][12 * axis +: 12] - origin[12 * axis +: 12]) >> exponent[4 * axis +: 4]);
        high = 8'((child_box[i][36 + 12 * axis +: 12] - origin[12 * axis +: 12]) >> exponent[4 * axis +: 4]);
        if (present[i]) begin
          line_data[64 + 80 * i + 8 * axis +: 8] = low;
          line_data[64 + 80 * i + 24 + 8 * axis +: 8] = high;
        end
      end
      if (present[i]) begin
        if (child_leaf[i])
          line_data[64 + 80 * i + 48 +: 32] = {1'b1, 20'd0, child_index[i]};
        else
          line_data[64 + 80 * i + 48 +: 32] = {21'd0, child_out[i]};
      end
    end
  end

endmodule
