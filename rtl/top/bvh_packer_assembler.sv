module bvh_packer_assembler #(
  parameter int LIST_DEPTH = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear,

  input  logic [15:0]   context_done,
  output logic [15:0]   take,
  input  logic [175:0]  context_out,
  input  logic [63:0]   context_class,
  input  logic [15:0]   context_mode_s,
  input  logic [47:0]   context_count,
  input  logic [127:0]  context_order,
  input  logic [575:0]  context_origin,
  input  logic [191:0]  context_exponent,
  input  logic [4607:0] context_box,
  input  logic [63:0]   context_leaf,
  input  logic [703:0]  context_index,
  input  logic [255:0]  context_size,
  input  logic [31:0]   context_follow,
  input  logic          resume,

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

  // stage a: one finished context a cycle
  logic        held;
  logic [3:0]  pointer;
  logic [3:0]  chosen;
  logic        any_done;
  logic        advance;

  always_comb begin
    any_done = 1'b0;
    chosen = pointer;
    for (int i = 15; i >= 0; i--) begin
      logic [3:0] candidate;
      candidate = pointer + 4'(i);
      if (context_done[candidate]) begin
        any_done = 1'b1;
        chosen = candidate;
      end
    end
  end

  assign advance = any_done && (!held || fire);

  always_comb begin
    for (int c = 0; c < 16; c++)
      take[c] = advance && chosen == 4'(c);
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

  bvh_clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (advance),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (stage_clk)
  );

  // selected context, one-hot and-or
  logic [10:0]  pick_out;
  logic [3:0]   pick_class;
  logic         pick_mode_s;
  logic [2:0]   pick_count;
  logic [7:0]   pick_order;
  logic [35:0]  pick_origin;
  logic [11:0]  pick_exponent;
  logic [287:0] pick_box;
  logic [3:0]   pick_leaf;
  logic [43:0]  pick_index;
  logic [15:0]  pick_size;
  logic [1:0]   pick_follow;

  always_comb begin
    pick_out = 11'd0;
    pick_class = 4'd0;
    pick_mode_s = 1'b0;
    pick_count = 3'd0;
    pick_order = 8'd0;
    pick_origin = 36'd0;
    pick_exponent = 12'd0;
    pick_box = 288'd0;
    pick_leaf = 4'd0;
    pick_index = 44'd0;
    pick_size = 16'd0;
    pick_follow = 2'd0;
    for (int c = 0; c < 16; c++) begin
      if (take[c]) begin
        pick_out = pick_out | context_out[11 * c +: 11];
        pick_class = pick_class | context_class[4 * c +: 4];
        pick_mode_s = pick_mode_s | context_mode_s[c];
        pick_count = pick_count | context_count[3 * c +: 3];
        pick_order = pick_order | context_order[8 * c +: 8];
        pick_origin = pick_origin | context_origin[36 * c +: 36];
        pick_exponent = pick_exponent | context_exponent[12 * c +: 12];
        pick_box = pick_box | context_box[288 * c +: 288];
        pick_leaf = pick_leaf | context_leaf[4 * c +: 4];
        pick_index = pick_index | context_index[44 * c +: 44];
        pick_size = pick_size | context_size[16 * c +: 16];
        pick_follow = pick_follow | context_follow[2 * c +: 2];
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    node_context <= chosen;
    node_out <= pick_out;
    node_class <= pick_class;
    node_mode_s <= pick_mode_s;
    node_count <= pick_count;
    continued <= resume;
    continued_position <= pick_follow;
    origin <= pick_origin;
    exponent <= pick_exponent;
    for (int position = 0; position < 4; position++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (pick_order[2 * position +: 2] == 2'(slot)) begin
          child_box[position] <= pick_box[72 * slot +: 72];
          child_leaf[position] <= pick_leaf[slot];
          child_index[position] <= pick_index[11 * slot +: 11];
          child_size[position] <= pick_size[4 * slot +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held <= 1'b0;
      pointer <= 4'd0;
    end else begin
      if (advance)
        held <= 1'b1;
      else if (fire)
        held <= 1'b0;
      if (advance)
        pointer <= chosen + 4'd1;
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
    logic [2:0] smalls;
    logic [2:0] growings;
    logic [2:0] small_before;
    logic [2:0] growing_before;
    for (int i = 0; i < 4; i++) begin
      present[i] = 3'(i) < node_count;
      internal[i] = present[i] && !child_leaf[i];
      minor[i] = internal[i] && child_size[i] <= 4'd2 && !(continued && continued_position == 2'(i));
      growing[i] = internal[i] && child_size[i] > 4'd2 && !(continued && continued_position == 2'(i));
    end
    smalls = 3'd0;
    growings = 3'd0;
    for (int i = 0; i < 4; i++) begin
      smalls = smalls + {2'd0, minor[i]};
      growings = growings + {2'd0, growing[i]};
    end
    small_before = 3'd0;
    growing_before = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (minor[i])
        child_out[i] = next_out + {8'd0, small_before};
      else if (growing[i])
        child_out[i] = next_out + {8'd0, smalls} + {8'd0, growing_before};
      else
        child_out[i] = next_out + {8'd0, smalls} + {8'd0, growings};
      small_before = small_before + {2'd0, minor[i]};
      growing_before = growing_before + {2'd0, growing[i]};
    end
    small_count = smalls;
    pushed = growings;
    internal_count = smalls + growings + {2'd0, continued};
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
    push_count = 12'd0;
    push_entries = 416'd0;
    for (int l = 0; l < 4; l++)
      for (int j = 0; j < 4; j++)
        if (growing[j] && lane[j] == 2'(l)) begin
          push_count[3 * l +: 3] = push_count[3 * l +: 3] + 3'd1;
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
