module bvh_packer
  import bvh_pkg::*;
#(
  parameter int LIST_DEPTH = 16,
  // the fallback walk adds at most 15 entries above the limit, so a spill
  // never finds the stack sram full while STACK_LIMIT <= 45 + LIST_DEPTH
  parameter int STACK_LIMIT = 45 + LIST_DEPTH,
  parameter int CONTEXTS_PER_LANE = 4,
  parameter bit CONTINUE_CHILD = 1'b1
) (
  input  logic         clk,
  input  logic         enable,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [11:0]  count,
  input  logic [10:0]  root_index,
  input  logic [33:0]  node_line,
  output logic [7:0]   read_valid,
  output logic [991:0] read_data,
  input  logic [7:0]   response_valid,
  input  logic [991:0] response_data,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [33:0]  write_addr,
  output logic [10:0]  write_tag,
  output logic [511:0] write_data,
  output logic [1:0]   buffer_ce,
  output logic [1:0]   buffer_we,
  output logic [15:0]  buffer_addr,
  output logic [255:0] buffer_wdata,
  input  logic [255:0] buffer_rdata,
  output logic         done,
  output logic [11:0]  node_count
);

  localparam int CONTEXTS = 4 * LANES;
  localparam int GROWING_PER_LANE = 3;
  localparam int SPILL_AT = LIST_DEPTH - 3;
  // a refill lands next to a full push, so it needs five free entries
  localparam int REFILL_AT = LIST_DEPTH / 2 < LIST_DEPTH - 5 ? LIST_DEPTH / 2 : LIST_DEPTH - 5;

  function automatic logic [2:0] reserve(input logic [3:0] size_class);
    if (size_class <= 4'd2)
      reserve = 3'd0;
    else if (size_class == 4'd3)
      reserve = 3'd1;
    else if (size_class == 4'd4)
      reserve = 3'd3;
    else
      reserve = 3'd4;
  endfunction

  function automatic logic room_for(input logic [3:0] size_class, input logic [3:0] room);
    if (size_class <= 4'd2)
      room_for = room[0];
    else if (size_class == 4'd3)
      room_for = room[1];
    else if (size_class == 4'd4)
      room_for = room[2];
    else
      room_for = room[3];
  endfunction

  function automatic logic [3:0] bit_length(input logic [10:0] value);
    bit_length = 4'd0;
    for (int b = 0; b < 11; b++)
      if (value[b])
        bit_length = 4'(b + 1);
  endfunction

  // The pack flag and the packer's own activity form one coarse enable, which
  // every gate of the packer ANDs into its own, so no register sits behind
  // two gates. pack_clk clocks the control, the pack accounting and the stack.
  logic running;
  logic pack_enable;
  logic pack_clk;

  assign pack_enable = enable && (running || start || done);

  bvh_clock_gate u_pack_gate (
    .clk          (clk),
    .enable       (pack_enable),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (pack_clk)
  );

  logic        launch;
  logic [10:0] written;
  logic [11:0] next_out;
  logic        clear;

  assign clear = start;

  // contexts
  logic [15:0]   context_busy;
  logic [15:0]   context_done;
  logic [15:0]   take;
  logic [15:0]   request_valid;
  logic [15:0]   request_leaf;
  logic [10:0]   request_index [CONTEXTS];
  logic [7:0]    request_tag [CONTEXTS];
  logic [15:0]   grant;
  logic [15:0]   node_hit;
  logic [15:0]   leaf_hit;
  logic [2:0]    node_slot [4];
  logic [99:0]   node_record [4];
  logic [2:0]    leaf_slot [4];
  logic [82:0]   leaf_record [4];
  logic [15:0]   context_start;
  logic [10:0]   start_node [4];
  logic [10:0]   start_out [4];
  logic [3:0]    start_class [4];
  logic [3:0]    start_mode_s;
  logic          start_leaf_root;
  logic [175:0]  context_out;
  logic [63:0]   context_class;
  logic [15:0]   context_mode_s;
  logic [47:0]   context_count;
  logic [127:0]  context_order;
  logic [575:0]  context_origin;
  logic [191:0]  context_exponent;
  logic [4607:0] context_box;
  logic [63:0]   context_leaf;
  logic [703:0]  context_index;
  logic [255:0]  context_size;
  logic [15:0]   bundle_write;
  logic [2:0]    bundle_write_count;
  logic [10:0]   bundle_write_out;
  logic [47:0]   bundle_write_entries;
  logic [15:0]   bundle_reserve;
  logic [15:0]   bundle_pop;
  logic [2:0]    bundle_count [CONTEXTS];
  logic [15:0]   bundle_reserved;
  logic [10:0]   bundle_top_node [CONTEXTS];
  logic [10:0]   bundle_top_out [CONTEXTS];
  logic [15:0]   bundle_top_pair;
  logic [15:0]   resume;
  logic [15:0]   resume_mode_s;
  logic [31:0]   follow_kind;
  logic [31:0]   follow_position;
  logic [63:0]   follow_class;
  logic [31:0]   follow_lane;
  logic [15:0]   out_write;
  logic          stage_out_write;
  logic [10:0]   out_value;
  logic [10:0]   out_value_q;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    if (c % 4 < CONTEXTS_PER_LANE) begin : g_present
      bvh_packer_context #(
        .ID (4'(c))
      ) u_context (
        .clk                  (clk),
        .enable               (pack_enable),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .clear                (clear),
        .start                (context_start[c]),
        .start_node           (start_node[c / 4]),
        .start_out            (start_out[c / 4]),
        .start_class          (start_class[c / 4]),
        .start_mode_s         (start_mode_s[c / 4]),
        .start_leaf_root      (start_leaf_root),
        .request_valid        (request_valid[c]),
        .request_leaf         (request_leaf[c]),
        .request_index        (request_index[c]),
        .request_tag          (request_tag[c]),
        .grant                (grant[c]),
        .node_hit             (node_hit[c]),
        .node_slot            (node_slot[c / 4]),
        .node_record          (node_record[c / 4]),
        .leaf_hit             (leaf_hit[c]),
        .leaf_slot            (leaf_slot[c / 4]),
        .leaf_record          (leaf_record[c / 4]),
        .busy                 (context_busy[c]),
        .done                 (context_done[c]),
        .take                 (take[c]),
        .resume               (resume[c]),
        .resume_mode_s        (resume_mode_s[c]),
        .out_write            (out_write[c]),
        .out_value            (out_value_q),
        .follow_kind          (follow_kind[2 * c +: 2]),
        .follow_position      (follow_position[2 * c +: 2]),
        .follow_class         (follow_class[4 * c +: 4]),
        .follow_lane          (follow_lane[2 * c +: 2]),
        .out_index            (context_out[11 * c +: 11]),
        .node_class           (context_class[4 * c +: 4]),
        .mode_s               (context_mode_s[c]),
        .child_count          (context_count[3 * c +: 3]),
        .child_order          (context_order[8 * c +: 8]),
        .origin               (context_origin[36 * c +: 36]),
        .exponent             (context_exponent[12 * c +: 12]),
        .slot_box             (context_box[288 * c +: 288]),
        .slot_leaf            (context_leaf[4 * c +: 4]),
        .slot_index           (context_index[44 * c +: 44]),
        .slot_size            (context_size[16 * c +: 16]),
        .bundle_write         (bundle_write[c]),
        .bundle_write_count   (bundle_write_count),
        .bundle_write_out     (bundle_write_out),
        .bundle_write_entries (bundle_write_entries),
        .bundle_reserve       (bundle_reserve[c]),
        .bundle_pop           (bundle_pop[c]),
        .bundle_count         (bundle_count[c]),
        .bundle_reserved      (bundle_reserved[c]),
        .bundle_top_node      (bundle_top_node[c]),
        .bundle_top_out       (bundle_top_out[c]),
        .bundle_top_pair      (bundle_top_pair[c])
      );
    end else begin : g_absent
      assign context_busy[c] = 1'b1;
      assign context_done[c] = 1'b0;
      assign request_valid[c] = 1'b0;
      assign request_leaf[c] = 1'b0;
      assign request_index[c] = 11'd0;
      assign request_tag[c] = 8'd0;
      assign context_out[11 * c +: 11] = 11'd0;
      assign context_class[4 * c +: 4] = 4'd0;
      assign context_mode_s[c] = 1'b0;
      assign context_count[3 * c +: 3] = 3'd0;
      assign context_order[8 * c +: 8] = 8'd0;
      assign context_origin[36 * c +: 36] = 36'd0;
      assign context_exponent[12 * c +: 12] = 12'd0;
      assign context_box[288 * c +: 288] = 288'd0;
      assign context_leaf[4 * c +: 4] = 4'd0;
      assign context_index[44 * c +: 44] = 44'd0;
      assign context_size[16 * c +: 16] = 16'd0;
      assign follow_kind[2 * c +: 2] = 2'd0;
      assign follow_position[2 * c +: 2] = 2'd0;
      assign follow_class[4 * c +: 4] = 4'd0;
      assign follow_lane[2 * c +: 2] = 2'd0;
      assign bundle_count[c] = 3'd0;
      assign bundle_reserved[c] = 1'b0;
      assign bundle_top_node[c] = 11'd0;
      assign bundle_top_out[c] = 11'd0;
      assign bundle_top_pair[c] = 1'b0;
    end
  end

  // one held record per lane group, next to its contexts
  logic [15:0]   resume_ok;
  logic [15:0]   resume_prefer;
  logic [15:0]   takeable;
  logic [3:0]    group_valid;
  logic [3:0]    group_taken;
  logic [7:0]    group_source;
  logic [3:0]    group_continued;
  logic [7:0]    group_follow;
  logic [43:0]   group_out;
  logic [15:0]   group_class;
  logic [3:0]    group_mode_s;
  logic [11:0]   group_count;
  logic [31:0]   group_order;
  logic [143:0]  group_origin;
  logic [47:0]   group_exponent;
  logic [1151:0] group_box;
  logic [15:0]   group_leaf;
  logic [175:0]  group_index;
  logic [63:0]   group_size;
  logic [47:0]   group_pushes;
  logic [11:0]   group_minors;
  logic [11:0]   group_growings;

  for (genvar g = 0; g < 4; g++) begin : g_collect
    bvh_packer_collect #(
      .GROUP (2'(g))
    ) u_collect (
      .clk              (clk),
      .enable           (pack_enable),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .clear            (clear),
      .context_done     (takeable[4 * g +: 4]),
      .prefer           (resume_prefer[4 * g +: 4]),
      .resume_ok        (resume_ok[4 * g +: 4]),
      .take             (take[4 * g +: 4]),
      .resume           (resume[4 * g +: 4]),
      .context_out      (context_out[44 * g +: 44]),
      .context_class    (context_class[16 * g +: 16]),
      .context_mode_s   (context_mode_s[4 * g +: 4]),
      .context_count    (context_count[12 * g +: 12]),
      .context_order    (context_order[32 * g +: 32]),
      .context_origin   (context_origin[144 * g +: 144]),
      .context_exponent (context_exponent[48 * g +: 48]),
      .context_box      (context_box[1152 * g +: 1152]),
      .context_leaf     (context_leaf[16 * g +: 16]),
      .context_index    (context_index[176 * g +: 176]),
      .context_size     (context_size[64 * g +: 64]),
      .context_follow   (follow_position[8 * g +: 8]),
      .valid            (group_valid[g]),
      .taken            (group_taken[g]),
      .source           (group_source[2 * g +: 2]),
      .continued        (group_continued[g]),
      .follow           (group_follow[2 * g +: 2]),
      .out_index        (group_out[11 * g +: 11]),
      .node_class       (group_class[4 * g +: 4]),
      .mode_s           (group_mode_s[g]),
      .child_count      (group_count[3 * g +: 3]),
      .child_order      (group_order[8 * g +: 8]),
      .origin           (group_origin[36 * g +: 36]),
      .exponent         (group_exponent[12 * g +: 12]),
      .slot_box         (group_box[288 * g +: 288]),
      .slot_leaf        (group_leaf[4 * g +: 4]),
      .slot_index       (group_index[44 * g +: 44]),
      .slot_size        (group_size[16 * g +: 16]),
      .lane_pushes      (group_pushes[12 * g +: 12]),
      .minor_count      (group_minors[3 * g +: 3]),
      .growing_count    (group_growings[3 * g +: 3])
    );
  end

  // responses, at most one of each kind per lane group a cycle
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic       node_valid;
      logic       leaf_valid;
      logic [7:0] node_tag;
      logic [7:0] leaf_tag;
      node_valid = 1'b0;
      leaf_valid = 1'b0;
      node_tag = 8'd0;
      leaf_tag = 8'd0;
      node_record[g] = 100'd0;
      leaf_record[g] = 83'd0;
      for (int l = 0; l < 4; l++) begin
        if (response_valid[2 * l] && response_data[248 * l + 106 +: 2] == 2'(g)) begin
          node_valid = 1'b1;
          node_tag = node_tag | response_data[248 * l + 100 +: 8];
          node_record[g] = node_record[g] | response_data[248 * l +: 100];
        end
        if (response_valid[2 * l + 1] && response_data[248 * l + 124 + 89 +: 2] == 2'(g)) begin
          leaf_valid = 1'b1;
          leaf_tag = leaf_tag | response_data[248 * l + 124 + 83 +: 8];
          leaf_record[g] = leaf_record[g] | response_data[248 * l + 124 +: 83];
        end
      end
      node_slot[g] = node_tag[2:0];
      leaf_slot[g] = leaf_tag[2:0];
      for (int k = 0; k < 4; k++) begin
        node_hit[4 * g + k] = node_valid && node_tag[5:4] == 2'(k);
        leaf_hit[4 * g + k] = leaf_valid && leaf_tag[5:4] == 2'(k);
      end
    end
  end

  // Reads: own lane first, then the foreign group that the rotating offset
  // assigns to the lane, if that group's response bus is free. The offset
  // maps lanes to distinct groups, so no two lanes grant the same group.
  logic [1:0]  turn [2][4];
  logic [1:0]  foreign_offset;
  logic [15:0] channel_grant [2];

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      logic [3:0] own_any;
      channel_grant[channel] = 16'd0;
      own_any = 4'd0;
      for (int l = 0; l < 4; l++) begin
        for (int i = 3; i >= 0; i--) begin
          logic [1:0] k;
          int c;
          k = turn[channel][l] + 2'(i);
          c = 4 * l + int'(k);
          if (request_valid[c] && request_leaf[c] == channel[0] && request_index[c][10:9] == 2'(l)) begin
            own_any[l] = 1'b1;
            channel_grant[channel] = (channel_grant[channel] & ~(16'hf << (4 * l))) | (16'd1 << c);
          end
        end
      end
      for (int l = 0; l < 4; l++) begin
        for (int g = 0; g < 4; g++) begin
          logic [3:0] pick;
          pick = 4'd0;
          for (int k = 3; k >= 0; k--)
            if (request_valid[4 * g + k] && request_leaf[4 * g + k] == channel[0]
                && request_index[4 * g + k][10:9] == 2'(l))
              pick = 4'd1 << k;
          if (g != l && foreign_offset == 2'(g - l) && !own_any[l] && !own_any[g])
            channel_grant[channel][4 * g +: 4] = channel_grant[channel][4 * g +: 4] | pick;
        end
      end
    end
  end

  assign grant = channel_grant[0] | channel_grant[1];

  always_comb begin
    read_valid = 8'd0;
    read_data = 992'd0;
    for (int l = 0; l < 4; l++)
      for (int channel = 0; channel < 2; channel++)
        for (int c = 0; c < CONTEXTS; c++)
          if (channel_grant[channel][c] && request_index[c][10:9] == 2'(l)) begin
            read_valid[2 * l + channel] = 1'b1;
            read_data[248 * l + 124 * channel +: 19] = read_data[248 * l + 124 * channel +: 19] | {request_tag[c], request_index[c]};
          end
  end

  always_ff @(posedge pack_clk) begin
    if (!rst_n || clear) begin
      for (int channel = 0; channel < 2; channel++)
        for (int l = 0; l < 4; l++)
          turn[channel][l] <= 2'd0;
      foreign_offset <= 2'd1;
    end else begin
      foreign_offset <= foreign_offset == 2'd3 ? 2'd1 : foreign_offset + 2'd1;
      for (int channel = 0; channel < 2; channel++)
        for (int l = 0; l < 4; l++)
          for (int k = 0; k < 4; k++)
            if (channel_grant[channel][4 * l + k] && request_index[4 * l + k][10:9] == 2'(l))
              turn[channel][l] <= 2'(k + 1);
    end
  end

  // work lists
  logic [3:0]   list_pop;
  logic [11:0]  push_count;
  logic [11:0]  list_push;
  logic [415:0] push_entries;
  logic [3:0]   list_spill;
  logic [3:0]   list_refill;
  logic [25:0]  refill_entry;
  logic [4:0]   list_count [4];
  logic [4:0]   list_total [4];
  logic [3:0]   list_settled;
  logic [25:0]  list_top [4];
  logic [25:0]  list_bottom [4];
  logic [19:0]  list_count_flat;

  for (genvar l = 0; l < 4; l++) begin : g_list
    logic list_clk;

    bvh_clock_gate u_list_gate (
      .clk          (clk),
      .enable       (pack_enable),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gclk         (list_clk)
    );

    bvh_packer_list #(
      .DEPTH (LIST_DEPTH)
    ) u_list (
      .clk          (list_clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .pop          (list_pop[l]),
      .push_count   (list_push[3 * l +: 3]),
      .push_entries (push_entries[104 * l +: 104]),
      .spill        (list_spill[l]),
      .refill       (list_refill[l]),
      .refill_entry (refill_entry),
      .count        (list_count[l]),
      .total        (list_total[l]),
      .settled      (list_settled[l]),
      .top_entry    (list_top[l]),
      .bottom_entry (list_bottom[l])
    );
    assign list_count_flat[5 * l +: 5] = list_total[l];
  end

  // spill and refill through the stack sram
  logic [6:0]  stack_depth;
  logic        peek_valid;
  logic        peek_pending;
  logic [27:0] peek_entry;
  logic        spill;
  logic [1:0]  spill_lane;
  logic        peek;
  logic        refill;
  logic [27:0] stack_rdata;
  logic [1:0]  peek_owner;
  logic        stack_ce;
  logic        stack_we;
  logic [5:0]  stack_addr;
  logic [27:0] stack_wdata;

  always_comb begin
    spill = 1'b0;
    spill_lane = 2'd0;
    for (int l = 3; l >= 0; l--)
      if (list_count[l] >= 5'(SPILL_AT)) begin
        spill = 1'b1;
        spill_lane = 2'(l);
      end
    peek = !spill && stack_depth != 7'd0 && !peek_valid && !peek_pending;
    peek_owner = peek_entry[27:26];
    refill = 1'b0;
    for (int l = 0; l < 4; l++)
      if (!spill && peek_valid && peek_owner == 2'(l) && list_total[l] <= 5'(REFILL_AT))
        refill = 1'b1;
    for (int l = 0; l < 4; l++) begin
      list_spill[l] = spill && spill_lane == 2'(l);
      list_refill[l] = refill && peek_owner == 2'(l);
    end
    stack_ce = spill || peek;
    stack_we = spill;
    stack_addr = spill ? stack_depth[5:0] : stack_depth[5:0] - 6'd1;
    stack_wdata = {spill_lane, list_bottom[spill_lane]};
  end

  assign refill_entry = peek_entry[25:0];

  bvh_sram_64x28 u_stack (
    .clk   (pack_clk),
    .ce    (stack_ce),
    .we    (stack_we),
    .addr  (stack_addr),
    .wdata (stack_wdata),
    .rdata (stack_rdata)
  );

  always_ff @(posedge pack_clk) begin
    if (!rst_n || clear) begin
      stack_depth <= 7'd0;
      peek_valid <= 1'b0;
      peek_pending <= 1'b0;
    end else begin
      if (spill)
        stack_depth <= stack_depth + 7'd1;
      else if (refill)
        stack_depth <= stack_depth - 7'd1;
      peek_pending <= peek;
      peek_valid <= (peek_pending && !spill) || (peek_valid && !spill && !refill);
    end
  end

  // The stack's read data is registered before the pop and refill logic use
  // it, because the macro's access time takes a quarter of the period.
  always_ff @(posedge pack_clk)
    if (peek_pending)
      peek_entry <= stack_rdata;

  // assembler
  logic         line_valid;
  logic         line_ready;
  logic [383:0] line_data;
  logic [10:0]  line_tag;
  logic         fire;
  logic [3:0]   fire_context;
  logic [3:0]   fire_class;
  logic [2:0]   internal_count;
  logic [2:0]   pushed;
  logic [2:0]   small_count;
  logic [47:0]  small_entries;

  bvh_packer_assembler #(
    .LIST_DEPTH (LIST_DEPTH)
  ) u_assembler (
    .clk              (clk),
    .enable           (pack_enable),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .group_valid      (group_valid),
    .group_taken      (group_taken),
    .group_source     (group_source),
    .group_continued  (group_continued),
    .group_follow     (group_follow),
    .group_out        (group_out),
    .group_class      (group_class),
    .group_mode_s     (group_mode_s),
    .group_count      (group_count),
    .group_order      (group_order),
    .group_origin     (group_origin),
    .group_exponent   (group_exponent),
    .group_box        (group_box),
    .group_leaf       (group_leaf),
    .group_index      (group_index),
    .group_size       (group_size),
    .group_pushes     (group_pushes),
    .group_minors     (group_minors),
    .group_growings   (group_growings),
    .next_out         (next_out[10:0]),
    .list_count       (list_count_flat),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_data        (line_data),
    .line_tag         (line_tag),
    .fire             (fire),
    .fire_context     (fire_context),
    .fire_class       (fire_class),
    .internal_count   (internal_count),
    .push_count       (push_count),
    .push_entries     (push_entries),
    .pushed           (pushed),
    .small_count      (small_count),
    .small_entries    (small_entries),
    .out_write        (stage_out_write),
    .out_value        (out_value)
  );

  assign list_push = fire ? push_count : 12'd0;

  // Output indices and small-child bundles go back to the contexts through a
  // register, so stage b's fire does not fan out across the lane groups.
  logic writeback_clk;

  bvh_clock_gate u_writeback_gate (
    .clk          (clk),
    .enable       (pack_enable && fire),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (writeback_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (!rst_n || clear) begin
      out_write <= 16'd0;
      bundle_write <= 16'd0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        out_write[c] <= stage_out_write && fire_context == 4'(c);
        bundle_write[c] <= fire && fire_class > 4'd2 && fire_context == 4'(c);
      end
    end
  end

  always_ff @(posedge writeback_clk) begin
    out_value_q <= out_value;
    bundle_write_count <= small_count;
    bundle_write_out <= next_out[10:0];
    bundle_write_entries <= small_entries;
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      bundle_reserve[c] = take[c] && context_class[4 * c +: 4] > 4'd2;
  end

  bvh_packer_output u_output (
    .clk          (clk),
    .enable       (pack_enable),
    .rst_n        (rst_n),
    .clear        (clear),
    .scan_en      (scan_en),
    .node_line    (node_line),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_tag     (line_tag),
    .write_valid  (write_valid),
    .write_ready  (write_ready),
    .write_addr   (write_addr),
    .write_tag    (write_tag),
    .write_data   (write_data),
    .buffer_ce    (buffer_ce),
    .buffer_we    (buffer_we),
    .buffer_addr  (buffer_addr),
    .buffer_wdata (buffer_wdata),
    .buffer_rdata (buffer_rdata)
  );

  // pops: a small child from a bundle, or a growing node under the stack limit
  // entries on the lists and the stack plus the reservations in flight
  logic [7:0]  load;
  logic [3:0]  room;
  logic [3:0]  growing_flight [4];
  logic [1:0]  mode_s_lane;
  logic [1:0]  growing_turn;
  logic [3:0]  growing_possible;
  logic [3:0]  growing_target [4];
  logic [3:0]  small_target [4];
  logic [3:0]  small_source [4];
  logic [3:0]  small_possible;
  logic [3:0]  growing_pop;
  logic        any_growing_pop;
  logic        pop_mode_s;
  logic        nothing_growing;
  logic        single_growing;
  logic [4:0]  growing_total;
  logic [15:0] fallback_route;
  logic [15:0] growing_follow;
  logic [15:0] resume_fits;
  logic [3:0]  growing_want;
  logic [3:0]  growing_grant;
  logic [1:0]  resume_turn;
  logic        fallback_resume;
  logic [15:0] resume_candidate;
  logic        resume_wait;

  // The sum of the nodes in flight, kept for the checks only: the fallback
  // and the sequential pop read it through the registered flags
  // nothing_growing and single_growing, and synthesis drops it with the
  // assertions.
  always_comb begin
    growing_total = 5'd0;
    for (int g = 0; g < 4; g++)
      growing_total = growing_total + {1'b0, growing_flight[g]};
  end

  // assertions hold from the first reset on, not from power-up
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge pack_clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge pack_clk) begin
    if (rst_n && reset_seen) begin
      nothing_growing_is_sum: assert (nothing_growing == (growing_flight[0] == 4'd0 && growing_flight[1] == 4'd0
                                                          && growing_flight[2] == 4'd0 && growing_flight[3] == 4'd0));
      single_growing_is_sum: assert (single_growing == (growing_total == 5'd1));
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] free;
      logic [3:0] bundle_free;
      logic [3:0] bundle_full;
      free = ~context_busy[4 * g +: 4] & ~context_start[4 * g +: 4];
      for (int k = 0; k < 4; k++) begin
        bundle_free[k] = free[k] && bundle_count[4 * g + k] == 3'd0 && !bundle_reserved[4 * g + k];
        bundle_full[k] = bundle_count[4 * g + k] != 3'd0;
      end
      growing_target[g] = 4'd0;
      small_target[g] = 4'd0;
      small_source[g] = 4'd0;
      for (int k = 3; k >= 0; k--) begin
        if (bundle_free[k])
          growing_target[g] = 4'd1 << k;
        if (free[k])
          small_target[g] = 4'd1 << k;
        if (bundle_full[k])
          small_source[g] = 4'd1 << k;
      end
      small_possible[g] = |free && |bundle_full;
      growing_possible[g] = |bundle_free && list_count[g] != 5'd0 && list_settled[g] && !launch
                            && !fallback_resume && !resume_wait;
    end
  end

  always_comb begin
    logic [1:0] stay_lane;
    logic       stay_found;
    growing_pop = 4'd0;
    pop_mode_s = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] g;
      g = growing_turn + 2'(i);
      if (growing_possible[g] && growing_flight[g] < 4'(GROWING_PER_LANE)
          && room_for(list_top[g][25:22], room))
        growing_pop = 4'd1 << g;
    end
    // sequential fallback: only the lane of the last fallback pop, so the
    // stack stays depth-first while the limit is exceeded
    stay_found = 1'b0;
    stay_lane = mode_s_lane;
    if (list_total[mode_s_lane] != 5'd0)
      stay_found = 1'b1;
    else if (stack_depth == 7'd0 || (peek_valid && peek_owner != mode_s_lane)) begin
      for (int l = 3; l >= 0; l--)
        if (list_total[l] != 5'd0) begin
          stay_found = 1'b1;
          stay_lane = 2'(l);
        end
    end
    if (growing_pop == 4'd0 && nothing_growing && stay_found && growing_possible[stay_lane]) begin
      growing_pop = 4'd1 << stay_lane;
      pop_mode_s = 1'b1;
    end
    any_growing_pop = |growing_pop;
  end

  // The finished context continues with one child when it may pop it. At
  // most one context a cycle continues with a growing child, and only in a
  // cycle without a growing pop, so both use the plain stack limit. A context
  // that waits for this turn is held back from the take, and growing pops
  // stop in the cycle after any such wait.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      growing_follow[c] = follow_kind[2 * c +: 2] == 2'd2;
      fallback_route[c] = context_mode_s[c] && single_growing;
      resume_fits[c] = follow_lane[2 * c +: 2] == 2'(c / 4)
                       && room_for(follow_class[4 * c +: 4], room);
      resume_candidate[c] = CONTINUE_CHILD && context_done[c] && growing_follow[c]
                            && !fallback_route[c] && resume_fits[c];
    end
    fallback_resume = |(context_done & growing_follow & fallback_route);
    for (int g = 0; g < 4; g++)
      growing_want[g] = !group_valid[g] && |resume_candidate[4 * g +: 4];
    growing_grant = 4'd0;
    if (resume_wait)
      for (int i = 3; i >= 0; i--) begin
        logic [1:0] g;
        g = resume_turn + 2'(i);
        if (growing_want[g])
          growing_grant = 4'd1 << g;
      end
    for (int g = 0; g < 4; g++) begin
      logic [3:0] first;
      first = 4'd0;
      for (int k = 3; k >= 0; k--)
        if (resume_candidate[4 * g + k])
          first = 4'd1 << k;
      resume_prefer[4 * g +: 4] = growing_grant[g] ? first : 4'd0;
    end
    takeable = context_done & ~(resume_candidate & ~resume_prefer);
    for (int c = 0; c < CONTEXTS; c++) begin
      resume_ok[c] = 1'b0;
      if (CONTINUE_CHILD) begin
        if (follow_kind[2 * c +: 2] == 2'd1)
          resume_ok[c] = 1'b1;
        else if (growing_follow[c])
          resume_ok[c] = fallback_route[c] || resume_prefer[c];
      end
      resume_mode_s[c] = growing_follow[c] && fallback_route[c];
    end
  end

  // A pop is decided here and the chosen context starts from the start
  // registers in the next cycle, so the pop logic ends at a register. The
  // context counts as taken while its start is pending.
  logic [15:0] pop_start;
  logic [10:0] pop_node [4];
  logic [10:0] pop_out [4];
  logic [3:0]  pop_class [4];
  logic [3:0]  pop_group_mode_s;
  logic        pop_leaf_root;

  always_comb begin
    pop_start = 16'd0;
    bundle_pop = 16'd0;
    list_pop = growing_pop;
    pop_leaf_root = 1'b0;
    pop_group_mode_s = 4'd0;
    for (int g = 0; g < 4; g++) begin
      pop_node[g] = list_top[g][10:0];
      pop_out[g] = list_top[g][21:11];
      pop_class[g] = list_top[g][25:22];
      if (growing_pop[g]) begin
        pop_start[4 * g +: 4] = growing_target[g];
        pop_group_mode_s[g] = pop_mode_s;
      end else if (small_possible[g] && !launch) begin
        pop_start[4 * g +: 4] = small_target[g];
        bundle_pop[4 * g +: 4] = small_source[g];
        for (int k = 0; k < 4; k++)
          if (small_source[g][k]) begin
            pop_node[g] = bundle_top_node[4 * g + k];
            pop_out[g] = bundle_top_out[4 * g + k];
            pop_class[g] = bundle_top_pair[4 * g + k] ? 4'd1 : 4'd2;
          end
      end
      if (launch && (count == 12'd1 ? g == 0 : root_index[10:9] == 2'(g))) begin
        pop_start[4 * g] = 1'b1;
        pop_node[g] = root_index;
        pop_out[g] = 11'd0;
        pop_class[g] = count == 12'd1 ? 4'd0 : bit_length(11'(count - 12'd1));
        pop_leaf_root = count == 12'd1;
      end
    end
  end

  always_ff @(posedge pack_clk) begin
    if (!rst_n || clear)
      context_start <= 16'd0;
    else
      context_start <= pop_start;
  end

  always_ff @(posedge pack_clk) begin
    start_leaf_root <= pop_leaf_root;
    start_mode_s <= pop_group_mode_s;
    for (int g = 0; g < 4; g++) begin
      start_node[g] <= pop_node[g];
      start_out[g] <= pop_out[g];
      start_class[g] <= pop_class[g];
    end
  end

  // counters
  logic [2:0] fire_reserve;
  logic       fire_growing;
  logic [3:0] root_class;

  assign fire_growing = fire && fire_class > 4'd2;

  logic [15:0] resume_growing;
  logic [47:0] follow_reserve;
  logic [11:0] pop_reserve;

  always_comb begin
    resume_growing = resume & growing_follow;
    for (int g = 0; g < 4; g++)
      pop_reserve[3 * g +: 3] = reserve(list_top[g][25:22]);
    for (int c = 0; c < CONTEXTS; c++)
      follow_reserve[3 * c +: 3] = reserve(follow_class[4 * c +: 4]);
  end
  assign fire_reserve = fire_growing ? reserve(fire_class) : 3'd0;
  assign root_class = bit_length(11'(count - 12'd1));

  // The pop and the continuation are the latest signals of the cycle. The
  // accounting forms its next values for each of them from registers and
  // only selects among them (placed timing of the pop accounting and of the
  // load loop, runs/top-placement.rst).
  logic [2:0] release_reserve;
  logic [3:0] release_group;

  bvh_packer_load #(
    .STACK_LIMIT (STACK_LIMIT),
    .CONTEXTS    (CONTEXTS)
  ) u_load (
    .clk             (pack_clk),
    .rst_n           (rst_n),
    .start           (start),
    .launch          (launch && count != 12'd1),
    .launch_reserve  (reserve(root_class)),
    .launch_growing  (root_class > 4'd2),
    .launch_lane     (root_index[10:9]),
    .release_reserve (release_reserve),
    .release_group   (release_group),
    .pop             (growing_pop),
    .pop_reserve     (pop_reserve),
    .resume          (resume_growing),
    .resume_reserve  (follow_reserve),
    .room            (room),
    .load            (load),
    .growing_flight  (growing_flight),
    .nothing_growing (nothing_growing),
    .single_growing  (single_growing)
  );

  always @(posedge pack_clk) begin
    if (rst_n && reset_seen)
      one_step_a_cycle: assert ((({growing_pop, resume_growing}) & ({growing_pop, resume_growing} - 20'd1)) == 20'd0);
  end

  // A finished growing node hands back its unused reservation and its place
  // in flight one cycle after stage B, so these counters do not wait for the
  // fire. They only overstate the load for that cycle.

  always_ff @(posedge pack_clk) begin
    if (!rst_n || start) begin
      release_reserve <= 3'd0;
      release_group <= 4'd0;
    end else begin
      release_reserve <= fire_reserve - (fire_growing ? pushed : 3'd0);
      for (int g = 0; g < 4; g++)
        release_group[g] <= fire_growing && fire_context[3:2] == 2'(g);
    end
  end

  always_ff @(posedge pack_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      launch <= 1'b0;
      done <= 1'b0;
      written <= 11'd0;
      next_out <= 12'd1;
      mode_s_lane <= 2'd0;
      growing_turn <= 2'd0;
      resume_turn <= 2'd0;
      resume_wait <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      launch <= 1'b1;
      done <= 1'b0;
      written <= 11'd0;
      next_out <= 12'd1;
      mode_s_lane <= 2'd0;
      growing_turn <= 2'd0;
      resume_turn <= 2'd0;
      resume_wait <= 1'b0;
    end else begin
      launch <= 1'b0;
      done <= 1'b0;
      if (fire)
        next_out <= next_out + {9'd0, internal_count};
      if (write_valid && write_ready)
        written <= written + 11'd1;
      resume_wait <= |growing_want;
      if (|growing_grant)
        resume_turn <= resume_turn + 2'd1;
      if (any_growing_pop) begin
        growing_turn <= growing_turn + 2'd1;
        if (pop_mode_s)
          mode_s_lane <= growing_pop[1] ? 2'd1 : growing_pop[2] ? 2'd2 : growing_pop[3] ? 2'd3 : 2'd0;
      end
      if (running && !launch && write_valid && write_ready && {1'b0, written} + 12'd1 == next_out
          && !(fire && internal_count != 3'd0)) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign node_count = next_out;

endmodule
