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

  function automatic logic [3:0] bit_length(input logic [10:0] value);
    bit_length = 4'd0;
    for (int b = 0; b < 11; b++)
      if (value[b])
        bit_length = 4'(b + 1);
  endfunction

  // coarse gate
  logic running;
  logic pack_clk;

  bvh_clock_gate u_pack_gate (
    .clk          (clk),
    .enable       (running || start || done),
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
  logic          resume_mode_s;
  logic          resume_taken;
  logic          resume_growing;
  logic [31:0]   follow_kind;
  logic [31:0]   follow_position;
  logic [63:0]   follow_class;
  logic [31:0]   follow_lane;
  logic [15:0]   out_write;
  logic          stage_out_write;
  logic [10:0]   out_value;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    if (c % 4 < CONTEXTS_PER_LANE) begin : g_present
      bvh_packer_context #(
        .ID (4'(c))
      ) u_context (
        .clk                  (pack_clk),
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
        .resume_mode_s        (resume_mode_s),
        .out_write            (out_write[c]),
        .out_value            (out_value),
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

  // reads: own lane first, then one foreign group whose bus is free
  logic [1:0] turn [2][4];
  logic [15:0] channel_grant [2];

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      logic [3:0] own_any;
      logic [3:0] taken;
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
      taken = own_any;
      for (int l = 0; l < 4; l++) begin
        logic       found;
        logic [3:0] pick;
        found = 1'b0;
        pick = 4'd0;
        if (!own_any[l]) begin
          for (int c = CONTEXTS - 1; c >= 0; c--) begin
            if (request_valid[c] && request_leaf[c] == channel[0] && request_index[c][10:9] == 2'(l) && !taken[c / 4]) begin
              found = 1'b1;
              pick = 4'(c);
            end
          end
          if (found) begin
            channel_grant[channel][pick] = 1'b1;
            taken[pick[3:2]] = 1'b1;
          end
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
    end else begin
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
  logic [25:0]  list_top [4];
  logic [25:0]  list_bottom [4];
  logic [19:0]  list_count_flat;

  for (genvar l = 0; l < 4; l++) begin : g_list
    bvh_packer_list #(
      .DEPTH (LIST_DEPTH)
    ) u_list (
      .clk          (pack_clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .pop          (list_pop[l]),
      .push_count   (list_push[3 * l +: 3]),
      .push_entries (push_entries[104 * l +: 104]),
      .spill        (list_spill[l]),
      .refill       (list_refill[l]),
      .refill_entry (refill_entry),
      .count        (list_count[l]),
      .top_entry    (list_top[l]),
      .bottom_entry (list_bottom[l])
    );
    assign list_count_flat[5 * l +: 5] = list_count[l];
  end

  // spill and refill through the stack sram
  logic [6:0]  stack_depth;
  logic        peek_valid;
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
    peek = !spill && stack_depth != 7'd0 && !peek_valid;
    peek_owner = stack_rdata[27:26];
    refill = 1'b0;
    for (int l = 0; l < 4; l++)
      if (!spill && peek_valid && peek_owner == 2'(l) && list_count[l] <= 5'(REFILL_AT))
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

  assign refill_entry = stack_rdata[25:0];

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
    end else begin
      if (spill)
        stack_depth <= stack_depth + 7'd1;
      else if (refill)
        stack_depth <= stack_depth - 7'd1;
      peek_valid <= peek || (peek_valid && !spill && !refill);
    end
  end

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
    .clk              (pack_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .context_done     (context_done),
    .take             (take),
    .context_out      (context_out),
    .context_class    (context_class),
    .context_mode_s   (context_mode_s),
    .context_count    (context_count),
    .context_order    (context_order),
    .context_origin   (context_origin),
    .context_exponent (context_exponent),
    .context_box      (context_box),
    .context_leaf     (context_leaf),
    .context_index    (context_index),
    .context_size     (context_size),
    .context_follow   (follow_position),
    .resume           (resume_taken),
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

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      out_write[c] = stage_out_write && fire_context == 4'(c);
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      bundle_write[c] = fire && fire_class > 4'd2 && fire_context == 4'(c);
      bundle_reserve[c] = take[c] && context_class[4 * c +: 4] > 4'd2;
    end
  end

  assign bundle_write_count = small_count;
  assign bundle_write_out = next_out[10:0];
  assign bundle_write_entries = small_entries;

  bvh_packer_output u_output (
    .clk          (pack_clk),
    .rst_n        (rst_n),
    .clear        (clear),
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
  logic [6:0]  depth;
  logic [6:0]  reserved;
  logic [2:0]  growing_flight [4];
  logic [1:0]  take_group;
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
  logic [2:0]  pop_reserve;
  logic        nothing_growing;
  logic [4:0]  growing_total;
  logic [2:0]  resume_reserve;

  always_comb begin
    growing_total = 5'd0;
    for (int g = 0; g < 4; g++)
      growing_total = growing_total + {2'b0, growing_flight[g]};
  end

  always_comb begin
    nothing_growing = 1'b1;
    for (int g = 0; g < 4; g++) begin
      logic [3:0] free;
      logic [3:0] bundle_free;
      logic [3:0] bundle_full;
      free = ~context_busy[4 * g +: 4];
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
      growing_possible[g] = |bundle_free && list_count[g] != 5'd0 && !launch && !resume_growing;
      if (growing_flight[g] != 3'd0)
        nothing_growing = 1'b0;
    end
  end

  always_comb begin
    logic [7:0] load;
    logic [1:0] stay_lane;
    logic       stay_found;
    growing_pop = 4'd0;
    pop_mode_s = 1'b0;
    load = {1'b0, depth} + {1'b0, reserved};
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] g;
      g = growing_turn + 2'(i);
      if (growing_possible[g] && growing_flight[g] < 3'(GROWING_PER_LANE)
          && load + {5'd0, reserve(list_top[g][25:22])} <= 8'(STACK_LIMIT + 1))
        growing_pop = 4'd1 << g;
    end
    // sequential fallback: only the lane of the last fallback pop, so the
    // stack stays depth-first while the limit is exceeded
    stay_found = 1'b0;
    stay_lane = mode_s_lane;
    if (list_count[mode_s_lane] != 5'd0)
      stay_found = 1'b1;
    else if (stack_depth == 7'd0 || (peek_valid && peek_owner != mode_s_lane)) begin
      for (int l = 3; l >= 0; l--)
        if (list_count[l] != 5'd0) begin
          stay_found = 1'b1;
          stay_lane = 2'(l);
        end
    end
    if (growing_pop == 4'd0 && nothing_growing && stay_found && growing_possible[stay_lane]) begin
      growing_pop = 4'd1 << stay_lane;
      pop_mode_s = 1'b1;
    end
    any_growing_pop = |growing_pop;
    pop_reserve = 3'd0;
    for (int g = 0; g < 4; g++)
      if (growing_pop[g])
        pop_reserve = reserve(list_top[g][25:22]);
  end

  // the finished context continues with one child when it may pop it
  always_comb begin
    logic [7:0] load;
    resume = 16'd0;
    resume_taken = 1'b0;
    resume_growing = 1'b0;
    resume_mode_s = 1'b0;
    load = {1'b0, depth} + {1'b0, reserved};
    for (int c = 0; c < CONTEXTS; c++) begin
      if (take[c] && CONTINUE_CHILD) begin
        if (follow_kind[2 * c +: 2] == 2'd1) begin
          resume_taken = 1'b1;
        end else if (follow_kind[2 * c +: 2] == 2'd2) begin
          if (context_mode_s[c] && growing_total == 5'd1) begin
            resume_taken = 1'b1;
            resume_mode_s = 1'b1;
          end else if (follow_lane[2 * c +: 2] == 2'(c / 4)
                       && load + {5'd0, reserve(follow_class[4 * c +: 4])} <= 8'(STACK_LIMIT + 1)) begin
            resume_taken = 1'b1;
          end
          resume_growing = resume_taken;
        end
        resume[c] = resume_taken;
      end
    end
  end

  always_comb begin
    context_start = 16'd0;
    bundle_pop = 16'd0;
    list_pop = growing_pop;
    start_leaf_root = 1'b0;
    start_mode_s = 4'd0;
    for (int g = 0; g < 4; g++) begin
      start_node[g] = list_top[g][10:0];
      start_out[g] = list_top[g][21:11];
      start_class[g] = list_top[g][25:22];
      if (growing_pop[g]) begin
        context_start[4 * g +: 4] = growing_target[g];
        start_mode_s[g] = pop_mode_s;
      end else if (small_possible[g] && !launch) begin
        context_start[4 * g +: 4] = small_target[g];
        bundle_pop[4 * g +: 4] = small_source[g];
        for (int k = 0; k < 4; k++)
          if (small_source[g][k]) begin
            start_node[g] = bundle_top_node[4 * g + k];
            start_out[g] = bundle_top_out[4 * g + k];
            start_class[g] = bundle_top_pair[4 * g + k] ? 4'd1 : 4'd2;
          end
      end
      if (launch && (count == 12'd1 ? g == 0 : root_index[10:9] == 2'(g))) begin
        context_start[4 * g] = 1'b1;
        start_node[g] = root_index;
        start_out[g] = 11'd0;
        start_class[g] = count == 12'd1 ? 4'd0 : bit_length(11'(count - 12'd1));
        start_leaf_root = count == 12'd1;
      end
    end
  end

  // counters
  logic [2:0] fire_reserve;
  logic       fire_growing;
  logic [3:0] root_class;

  assign fire_growing = fire && fire_class > 4'd2;

  always_comb begin
    take_group = 2'd0;
    resume_reserve = 3'd0;
    for (int c = 0; c < CONTEXTS; c++)
      if (take[c]) begin
        take_group = 2'(c / 4);
        if (resume_growing)
          resume_reserve = reserve(follow_class[4 * c +: 4]);
      end
  end
  assign fire_reserve = fire_growing ? reserve(fire_class) : 3'd0;
  assign root_class = bit_length(11'(count - 12'd1));

  always_ff @(posedge pack_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      launch <= 1'b0;
      done <= 1'b0;
      written <= 11'd0;
      next_out <= 12'd1;
      depth <= 7'd0;
      reserved <= 7'd0;
      mode_s_lane <= 2'd0;
      growing_turn <= 2'd0;
      for (int g = 0; g < 4; g++)
        growing_flight[g] <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      launch <= 1'b1;
      done <= 1'b0;
      written <= 11'd0;
      next_out <= 12'd1;
      depth <= 7'd0;
      reserved <= 7'd0;
      mode_s_lane <= 2'd0;
      growing_turn <= 2'd0;
      for (int g = 0; g < 4; g++)
        growing_flight[g] <= 3'd0;
    end else begin
      launch <= 1'b0;
      done <= 1'b0;
      if (launch && count != 12'd1) begin
        reserved <= {4'd0, reserve(root_class)};
        if (root_class > 4'd2)
          growing_flight[root_index[10:9]] <= 3'd1;
      end else begin
        reserved <= reserved + {4'd0, pop_reserve} + {4'd0, resume_reserve} - {4'd0, fire_reserve};
        for (int g = 0; g < 4; g++)
          growing_flight[g] <= growing_flight[g] + {2'b0, growing_pop[g]}
                               + {2'b0, resume_growing && take_group == 2'(g)}
                               - {2'b0, fire_growing && fire_context[3:2] == 2'(g)};
      end
      depth <= depth + (fire ? {4'd0, pushed} : 7'd0) - {6'd0, any_growing_pop};
      if (fire)
        next_out <= next_out + {9'd0, internal_count};
      if (write_valid && write_ready)
        written <= written + 11'd1;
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
