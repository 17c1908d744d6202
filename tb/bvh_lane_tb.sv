module bvh_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COUNT = 8;
  localparam int PASSES = 5;
  localparam int DIGITS = 64;
  localparam int CREDITS = 6;
  localparam int PACK_LATENCY = 3;
  localparam int RESET_LENGTH = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   xi_valid = '0;
  logic [247:0] xi_data = '0;
  logic [1:0]   xo_valid;
  logic [247:0] xo_data;
  logic         hist_valid;
  logic [9:0]   hist_count;
  logic         offs_valid = 1'b0;
  logic [10:0]  offs_value = '0;
  logic [1:0]   ctl_lane = 2'd0;
  logic [2:0]   ctl_phase = 3'd0;
  logic         ctl_start = 1'b0;
  logic [2:0]   ctl_pass = '0;
  logic [11:0]  ctl_count = '0;
  logic [1:0]   ctl_credit = '0;
  logic         ctl_done;
  logic         ctl_idle;
  logic         ctl_error;
  logic         ctl_root_valid;
  logic [10:0]  ctl_root_index;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  bvh_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .xi_valid       (xi_valid),
    .xi_data        (xi_data),
    .xo_valid       (xo_valid),
    .xo_data        (xo_data),
    .hist_valid     (hist_valid),
    .hist_count     (hist_count),
    .offs_valid     (offs_valid),
    .offs_value     (offs_value),
    .ctl_lane       (ctl_lane),
    .ctl_phase      (ctl_phase),
    .ctl_start      (ctl_start),
    .ctl_pass       (ctl_pass),
    .ctl_count      (ctl_count),
    .ctl_credit     (ctl_credit),
    .ctl_done       (ctl_done),
    .ctl_idle       (ctl_idle),
    .ctl_error      (ctl_error),
    .ctl_root_valid (ctl_root_valid),
    .ctl_root_index (ctl_root_index),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(200_000 * 1.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  longint cycle = 0;
  string  test_name = "build";

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $finish;
  endtask

  logic [31:0] random_state = 32'h1234_5679;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [247:0] random_word();
    logic [247:0] word;
    for (int i = 0; i < 8; i++)
      word = {word[215:0], next_random()};
    return word;
  endfunction

  // Outputs are sampled at the falling edge, and the inputs of the same
  // cycle are driven right after, so the lane samples them at the next
  // rising edge.
  logic [1:0]   seen_xo_valid;
  logic [247:0] seen_xo_data;
  logic         seen_hist_valid;
  logic [9:0]   seen_hist_count;
  logic         seen_done;
  logic         seen_idle;
  logic         seen_error;
  logic         seen_root_valid;
  logic [10:0]  seen_root_index;
  bit           in_reset = 1'b0;

  task automatic tick();
    @(negedge clk);
    cycle++;
    seen_xo_valid = xo_valid;
    seen_xo_data = xo_data;
    seen_hist_valid = hist_valid;
    seen_hist_count = hist_count;
    seen_done = ctl_done;
    seen_idle = ctl_idle;
    seen_error = ctl_error;
    seen_root_valid = ctl_root_valid;
    seen_root_index = ctl_root_index;
    if (!in_reset && ctl_phase != 3'd4 && seen_root_valid)
      fail("ctl_root_valid outside refit");
    if (!in_reset && ctl_phase != 3'd2 && seen_hist_valid)
      fail("hist_valid outside the histogram phase");
    if (!in_reset && ctl_phase <= 3'd2 && seen_xo_valid != 2'b00)
      fail($sformatf("xo_valid %b in phase %0d", seen_xo_valid, ctl_phase));
    xi_valid = '0;
    xi_data = random_word();
    ctl_start = 1'b0;
    offs_valid = 1'b0;
    offs_value = 11'(next_random());
    ctl_credit = '0;
  endtask

  // A lane shows its inputs in ctl_idle two cycles later, so idle counts
  // only from the second cycle after the last input.
  task automatic wait_idle(input longint last_input);
    longint start;
    start = cycle;
    while (!(cycle >= last_input + 2 && seen_idle)) begin
      tick();
      if (cycle - start > 3000)
        fail("ctl_idle never rises");
    end
  endtask

  task automatic start_phase(input logic [2:0] phase, input logic [2:0] pass);
    ctl_phase = phase;
    ctl_pass = pass;
    ctl_start = 1'b1;
  endtask

  // records of the build, by box index
  logic [29:0] key [COUNT];
  logic [71:0] box [COUNT];
  logic [11:0] grid_cell [COUNT][6];
  int          position [COUNT];

  function automatic logic [112:0] body(input int index);
    return {box[index], 11'(index), key[index]};
  endfunction

  function automatic logic [5:0] digit(input int index, input int pass);
    return 6'(key[index] >> (6 * pass));
  endfunction

  function automatic logic [29:0] interleave(input logic [11:0] cx, input logic [11:0] cy,
                                             input logic [11:0] cz);
    logic [29:0] result;
    for (int j = 0; j < 10; j++) begin
      result[3*j+2] = cx[j+2];
      result[3*j+1] = cy[j+2];
      result[3*j] = cz[j+2];
    end
    return result;
  endfunction

  // Boxes 0 and 4 come through the Morton unit. The others belong to other
  // lanes in pass 0, and the testbench sends their records as the crossbar.
  task automatic make_records(input int variant);
    logic [11:0] centroid [3];
    for (int i = 0; i < COUNT; i++) begin
      for (int axis = 0; axis < 3; axis++) begin
        grid_cell[i][axis] = 12'(next_random() % 3900);
        grid_cell[i][axis+3] = grid_cell[i][axis] + 12'(next_random() % 190);
        centroid[axis] = 12'((13'(grid_cell[i][axis]) + 13'(grid_cell[i][axis+3])) >> 1);
      end
      box[i] = {grid_cell[i][5], grid_cell[i][4], grid_cell[i][3], grid_cell[i][2], grid_cell[i][1],
                grid_cell[i][0]};
      key[i] = interleave(centroid[0], centroid[1], centroid[2]);
    end
    if (variant == 1) begin
      key[6] = key[1];
      key[7] = key[1];
    end
  endtask

  // header and box words of the load phase, with scale 1 and the origin at 0
  function automatic logic [247:0] header_word();
    logic [247:0] word;
    word = random_word();
    word[203] = 1'b1;
    word[95:0] = '0;
    word[191:96] = {3{32'h3f80_0000}};
    return word;
  endfunction

  // cell + 0.5 as FP32, exact for every cell number
  function automatic logic [31:0] half_cell(input logic [11:0] value);
    logic [12:0] odd;
    int top;
    odd = {value, 1'b1};
    top = 0;
    for (int k = 0; k < 13; k++)
      if (odd[k])
        top = k;
    return {1'b0, 8'(126 + top), 23'({10'b0, odd} << (23 - top))};
  endfunction

  function automatic logic [247:0] box_word(input int index);
    logic [247:0] word;
    logic [191:0] values;
    for (int k = 5; k >= 0; k--)
      values = {values[159:0], half_cell(grid_cell[index][k])};
    word = random_word();
    word[191:0] = values;
    word[202:192] = 11'(index);
    word[203] = 1'b0;
    return word;
  endfunction

  // sort state
  int  totals [DIGITS];
  int  lane_counts [DIGITS];
  int  new_position [COUNT];

  // Stable placement by the digit of the pass, in order of the current
  // positions.
  task automatic place(input int pass);
    int by_position [$];
    int next;
    for (int i = 0; i < COUNT; i++) begin
      int k;
      k = 0;
      while (k < by_position.size() && position[by_position[k]] < position[i])
        k++;
      by_position.insert(k, i);
    end
    next = 0;
    for (int d = 0; d < DIGITS; d++)
      foreach (by_position[k])
        if (digit(by_position[k], pass) == 6'(d)) begin
          new_position[by_position[k]] = next;
          next++;
        end
  endtask

  task automatic load_phase(output longint last_input);
    ctl_count = 12'(COUNT);
    start_phase(3'd1, 3'd0);
    tick();
    xi_valid = 2'b01;
    xi_data = header_word();
    tick();
    xi_valid = 2'b01;
    xi_data = box_word(4);
    tick();
    xi_valid = 2'b01;
    xi_data = box_word(0);
    last_input = cycle;
  endtask

  task automatic histogram_phase(input int pass);
    int stream;
    int waited;
    int offset;
    longint last_input;
    for (int d = 0; d < DIGITS; d++) begin
      totals[d] = 0;
      lane_counts[d] = 0;
    end
    for (int i = 0; i < COUNT; i++) begin
      totals[digit(i, pass)]++;
      if (pass != 0 || i % 4 == 0)
        lane_counts[digit(i, pass)]++;
    end
    start_phase(3'd2, 3'(pass));
    stream = 0;
    waited = 0;
    while (stream < DIGITS) begin
      tick();
      if (seen_hist_valid) begin
        if (int'(seen_hist_count) != lane_counts[stream])
          fail($sformatf("pass %0d digit %0d: hist_count %0d, expected %0d", pass, stream,
                         seen_hist_count, lane_counts[stream]));
        stream++;
      end else if (stream != 0) begin
        fail($sformatf("histogram stream broken after %0d digits", stream));
      end else if (++waited > 20) begin
        fail("no histogram stream");
      end
    end
    offset = 0;
    for (int d = 0; d < DIGITS; d++) begin
      tick();
      offs_valid = 1'b1;
      offs_value = 11'(offset);
      offset += totals[d];
    end
    last_input = cycle;
    wait_idle(last_input);
  endtask

  // Scatter pass as the crossbar sees it. Records of this lane are written
  // back at their positions two cycles after they leave, and a credit is
  // returned with each. In pass 1 no credit is returned until the lane has
  // stopped after its six.
  typedef struct {
    int     index;
    bit     own;
    longint due;
  } transfer_t;

  task automatic scatter_phase(input int pass, input int abort_after, output bit aborted);
    transfer_t pending [$];
    transfer_t item;
    int own_total;
    int own_seen;
    int written;
    int expected_index;
    bit hold;
    longint hold_until;
    longint last_input;
    logic [1:0] used;
    logic [1:0] credit;

    aborted = 1'b0;
    place(pass);
    own_total = 0;
    for (int i = 0; i < COUNT; i++)
      if (pass != 0 || i % 4 == 0)
        own_total++;
    if (pass == 0)
      for (int i = 0; i < COUNT; i++)
        if (i % 4 != 0) begin
          item.index = i;
          item.own = 1'b0;
          item.due = 0;
          pending.push_back(item);
        end

    start_phase(3'd3, 3'(pass));
    own_seen = 0;
    written = 0;
    hold = pass == 1;
    hold_until = 0;
    last_input = cycle;
    while (written < COUNT) begin
      tick();
      if (cycle - last_input > 2000)
        fail($sformatf("pass %0d: %0d of %0d records written back", pass, written, COUNT));

      // records leaving the lane, in local order
      if (seen_xo_valid[1])
        fail($sformatf("pass %0d: xo_valid[1] in a scatter pass", pass));
      if (seen_xo_valid[0]) begin
        if (own_seen >= own_total)
          fail($sformatf("pass %0d: more than %0d records", pass, own_total));
        expected_index = -1;
        for (int i = 0; i < COUNT; i++)
          if ((pass != 0 || i % 4 == 0) && position[i] == own_seen)
            expected_index = i;
        if (seen_xo_data[112:0] !== body(expected_index))
          fail($sformatf("pass %0d: record %0d is 0x%0h, expected box %0d 0x%0h", pass, own_seen,
                         seen_xo_data[112:0], expected_index, body(expected_index)));
        if (int'(seen_xo_data[123:113]) != new_position[expected_index])
          fail($sformatf("pass %0d: box %0d sent to %0d, expected %0d", pass, expected_index,
                         seen_xo_data[123:113], new_position[expected_index]));
        item.index = expected_index;
        item.own = 1'b1;
        item.due = cycle + 2;
        pending.push_back(item);
        own_seen++;
      end

      if (hold) begin
        if (own_seen > CREDITS)
          fail($sformatf("pass %0d: %0d records sent on %0d credits", pass, own_seen, CREDITS));
        if (own_seen < own_total && seen_done)
          fail($sformatf("pass %0d: ctl_done with %0d of %0d records read", pass, own_seen,
                         own_total));
        if (own_seen == CREDITS && hold_until == 0)
          hold_until = cycle + 12;
        if (hold_until != 0 && cycle >= hold_until)
          hold = 1'b0;
      end

      if (abort_after >= 0 && own_seen >= abort_after) begin
        aborted = 1'b1;
        return;
      end

      // write back, one record a channel a cycle
      used = '0;
      credit = '0;
      if (!hold) begin
        for (int k = 0; k < pending.size(); k++) begin
          int channel;
          int destination;
          destination = new_position[pending[k].index];
          channel = destination % 2;
          if (pending[k].due <= cycle && !used[channel]) begin
            used[channel] = 1'b1;
            if (channel == 0) begin
              xi_data[123:113] = 11'(destination);
              xi_data[112:0] = body(pending[k].index);
            end else begin
              xi_data[247:237] = 11'(destination);
              xi_data[236:124] = body(pending[k].index);
            end
            if (pending[k].own)
              credit++;
            pending.delete(k);
            k--;
            written++;
          end
        end
      end
      xi_valid = used;
      ctl_credit = credit;
      if (used != '0)
        last_input = cycle;
    end
    wait_idle(last_input);
    if (own_seen != own_total)
      fail($sformatf("pass %0d: %0d of %0d records", pass, own_seen, own_total));
    if (!seen_done)
      fail($sformatf("pass %0d: no ctl_done at the end", pass));
    for (int i = 0; i < COUNT; i++)
      position[i] = new_position[i];
  endtask

  // radix tree of the sorted keys, from the parent rule
  logic [29:0] sorted_key [COUNT];
  int          sorted_index [COUNT];
  int          prefix [COUNT];
  int          left_ref [COUNT];
  int          right_ref [COUNT];
  bit          left_leaf [COUNT];
  bit          right_leaf [COUNT];
  bit          left_set [COUNT];
  bit          right_set [COUNT];
  int          left_low [COUNT];
  int          right_high [COUNT];
  logic [71:0] left_box [COUNT];
  logic [71:0] right_box [COUNT];
  int          root_index;

  function automatic int leading_zeros(input logic [29:0] value, input int width);
    for (int k = width - 1; k >= 0; k--)
      if (value[k])
        return width - 1 - k;
    return width;
  endfunction

  function automatic logic [71:0] union_box(input logic [71:0] a, input logic [71:0] b);
    logic [71:0] result;
    logic [11:0] fa [6];
    logic [11:0] fb [6];
    for (int k = 0; k < 6; k++) begin
      fa[k] = 12'(a >> (12 * k));
      fb[k] = 12'(b >> (12 * k));
    end
    result = '0;
    for (int k = 5; k >= 0; k--)
      if (k < 3)
        result = {result[59:0], fa[k] < fb[k] ? fa[k] : fb[k]};
      else
        result = {result[59:0], fa[k] > fb[k] ? fa[k] : fb[k]};
    return result;
  endfunction

  task automatic build_tree();
    int first [$];
    int last [$];
    int reference [$];
    bit leaf [$];
    logic [71:0] node_box [$];
    int a;
    int b;
    int parent;
    for (int i = 0; i < COUNT; i++) begin
      sorted_index[position[i]] = i;
      sorted_key[position[i]] = key[i];
    end
    for (int p = 0; p + 1 < COUNT; p++) begin
      if (sorted_key[p] != sorted_key[p+1])
        prefix[p] = leading_zeros(sorted_key[p] ^ sorted_key[p+1], 30);
      else
        prefix[p] = 30 + leading_zeros(30'(11'(p) ^ 11'(p + 1)), 11);
      left_set[p] = 1'b0;
      right_set[p] = 1'b0;
    end
    root_index = -1;
    for (int i = 0; i < COUNT; i++) begin
      first.push_back(i);
      last.push_back(i);
      reference.push_back(i);
      leaf.push_back(1'b1);
      node_box.push_back(box[sorted_index[i]]);
    end
    while (first.size() != 0) begin
      a = first.pop_front();
      b = last.pop_front();
      if (a == 0 && b == COUNT - 1) begin
        root_index = reference.pop_front();
        void'(leaf.pop_front());
        void'(node_box.pop_front());
        continue;
      end
      if (a == 0 || (b < COUNT - 1 && prefix[b] > prefix[a-1])) begin
        parent = b;
        left_ref[parent] = reference.pop_front();
        left_leaf[parent] = leaf.pop_front();
        left_box[parent] = node_box.pop_front();
        left_low[parent] = a;
        left_set[parent] = 1'b1;
      end else begin
        parent = a - 1;
        right_ref[parent] = reference.pop_front();
        right_leaf[parent] = leaf.pop_front();
        right_box[parent] = node_box.pop_front();
        right_high[parent] = b;
        right_set[parent] = 1'b1;
      end
      if (left_set[parent] && right_set[parent]) begin
        first.push_back(left_low[parent]);
        last.push_back(right_high[parent]);
        reference.push_back(parent);
        leaf.push_back(1'b0);
        node_box.push_back(union_box(left_box[parent], right_box[parent]));
      end
    end
  endtask

  function automatic logic [99:0] node_record(input int p);
    int span;
    int size_class;
    span = right_high[p] - left_low[p];
    size_class = 0;
    while (span != 0) begin
      size_class++;
      span = span >> 1;
    end
    return {4'(size_class), right_leaf[p], 11'(right_ref[p]), left_leaf[p], 11'(left_ref[p]),
            union_box(left_box[p], right_box[p])};
  endfunction

  task automatic refit_phase();
    int roots;
    longint start;
    build_tree();
    start_phase(3'd4, 3'(PASSES - 1));
    xi_data[61:0] = '0;
    start = cycle;
    roots = 0;
    while (roots == 0 || !seen_done) begin
      tick();
      if (seen_xo_valid != 2'b00)
        fail("an arrival left the lane with every parent in it");
      if (seen_root_valid) begin
        roots++;
        if (int'(seen_root_index) != root_index)
          fail($sformatf("root %0d, expected %0d", seen_root_index, root_index));
      end
      if (cycle - start > 3000)
        fail("refit did not finish");
    end
    wait_idle(start);
    if (roots != 1)
      fail($sformatf("%0d root pulses", roots));
  endtask

  // Every node and leaf is read with its own tag. The response must be on
  // the pins exactly three cycles after the request, in every cycle.
  task automatic pack_phase();
    logic [7:0] tags [8] = '{8'h08, 8'hf7, 8'h5a, 8'ha5, 8'h3c, 8'hc3, 8'h81, 8'h7e};
    int node_at [longint];
    int leaf_at [longint];
    longint start;
    longint request;
    int index;
    start_phase(3'd5, 3'(PASSES - 1));
    tick();
    start = cycle;
    while (cycle < start + COUNT + PACK_LATENCY + 4) begin
      request = cycle - PACK_LATENCY;
      if (seen_xo_valid[0] != node_at.exists(request))
        fail($sformatf("xo_valid[0] %0d in pack, %0d cycles after the reads started",
                       seen_xo_valid[0], cycle - start));
      if (seen_xo_valid[1] != leaf_at.exists(request))
        fail($sformatf("xo_valid[1] %0d in pack, %0d cycles after the reads started",
                       seen_xo_valid[1], cycle - start));
      if (node_at.exists(request)) begin
        index = node_at[request];
        if (seen_xo_data[99:0] !== node_record(index))
          fail($sformatf("node %0d record 0x%0h, expected 0x%0h", index, seen_xo_data[99:0],
                         node_record(index)));
        if (seen_xo_data[107:100] !== tags[index])
          fail($sformatf("node %0d tag 0x%02h, expected 0x%02h", index, seen_xo_data[107:100],
                         tags[index]));
      end
      if (leaf_at.exists(request)) begin
        index = leaf_at[request];
        if (seen_xo_data[195:124] !== box[sorted_index[index]]
            || int'(seen_xo_data[206:196]) != sorted_index[index])
          fail($sformatf("leaf %0d: box 0x%0h index %0d, expected box %0d", index,
                         seen_xo_data[195:124], seen_xo_data[206:196], sorted_index[index]));
        if (seen_xo_data[214:207] !== tags[7 - index])
          fail($sformatf("leaf %0d tag 0x%02h, expected 0x%02h", index, seen_xo_data[214:207],
                         tags[7 - index]));
      end

      // nodes in reverse order, leaves in order, a gap after the third
      index = int'(cycle - start);
      if (index != 3 && index < COUNT + 1) begin
        int k;
        k = index > 3 ? index - 1 : index;
        if (k < COUNT - 1) begin
          xi_valid[0] = 1'b1;
          xi_data[10:0] = 11'(COUNT - 2 - k);
          xi_data[18:11] = tags[COUNT - 2 - k];
          node_at[cycle] = COUNT - 2 - k;
        end
        xi_valid[1] = 1'b1;
        xi_data[134:124] = 11'(k);
        xi_data[142:135] = tags[7 - k];
        leaf_at[cycle] = k;
      end
      tick();
    end
    ctl_phase = 3'd0;
  endtask

  task automatic build(input int variant, input int abort_pass, input int abort_after,
                       output bit aborted);
    longint last_input;
    make_records(variant);
    for (int i = 0; i < COUNT; i++)
      position[i] = 512 * (i % 4) + i / 4;
    load_phase(last_input);
    wait_idle(last_input);
    if (seen_error)
      fail("ctl_error after finite boxes");
    for (int pass = 0; pass < PASSES; pass++) begin
      histogram_phase(pass);
      scatter_phase(pass, pass == abort_pass ? abort_after : -1, aborted);
      if (aborted)
        return;
    end
    refit_phase();
    pack_phase();
    for (int i = 0; i < 20; i++)
      tick();
    $display("%t: build %0d done, root %0d", $time, variant, root_index);
  endtask

  // Core reset of the lane alone. Its outputs are idle from the second cycle
  // of rst_n low, and the lane takes a phase start from the second cycle
  // after rst_n rises, since it registers its reset once more.
  task automatic lane_reset(input int length);
    for (int i = 0; i < length; i++) begin
      tick();
      rst_n = 1'b0;
      in_reset = 1'b1;
      ctl_phase = 3'd0;
      if (i >= 2 && (seen_xo_valid != 2'b00 || seen_hist_valid || seen_done || seen_root_valid))
        fail("lane outputs active in reset");
    end
    tick();
    rst_n = 1'b1;
    tick();
    in_reset = 1'b0;
    if (seen_xo_valid != 2'b00 || seen_hist_valid || seen_done || seen_root_valid || seen_error)
      fail("lane outputs active in reset");
  endtask

  initial begin
    bit aborted;
    void'($value$plusargs("test=%s", test_name));
    $timeformat(-9, 0, " ns", 0);
    $display("test %s, clk %0.3f ns", test_name, period_ns);
    in_reset = 1'b1;
    for (int i = 0; i < 12; i++)
      tick();
    lane_reset(RESET_LENGTH);

    case (test_name)
      "build": begin
        build(0, -1, 0, aborted);
        build(1, -1, 0, aborted);
      end
      "reset": begin
        build(0, 2, 3, aborted);
        if (!aborted)
          fail("the build was not cut");
        lane_reset(RESET_LENGTH);
        build(1, -1, 0, aborted);
        build(1, 4, 5, aborted);
        lane_reset(RESET_LENGTH + 3);
        build(0, -1, 0, aborted);
      end
      default: fail({"unknown test ", test_name});
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
