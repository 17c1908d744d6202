module flaxen_bvh_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_NODES = 2048;
  localparam int MAX_LINES = 769;
  localparam longint BUILD_TIMEOUT = 30000;
  localparam longint ACCEPT_TIMEOUT = 20000;
  localparam int RESET_LENGTH = 12;
  localparam int RESET_QUIET = 7;

  // reference cycle figures, Flaxen-BVH specification, section Cycle budget
  localparam int WORKLOAD_BUILD_CYCLES = 6934;
  localparam int WORKLOAD_CONFLICT_CYCLES = 465;
  localparam int BUILD_CYCLE_TARGET = 6500;
  localparam int EQUAL_BUILD_CYCLES = 6441;

  // Flaxen-BVH verification, section Runs
  localparam int RESERVE_BUILD_CYCLES = 6825;
  localparam int COMB_BUILD_CYCLES = 6624;

  // cycles from the first line write to cmd_done, Packer, section Cycle count
  localparam int RANDOM_A_PACK_CYCLES = 1570;
  localparam int RANDOM_B_PACK_CYCLES = 1537;
  localparam int RANDOM_C_PACK_CYCLES = 1543;
  localparam int EQUAL_PACK_CYCLES = 1742;
  localparam int PLANAR_PACK_CYCLES = 1627;
  localparam int SKEWED_PACK_CYCLES = 1531;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_CONTROL = 7'h02;
  localparam logic [6:0] REG_BUILD_CYCLES = 7'h03;
  localparam logic [6:0] REG_CONFLICT_CYCLES = 7'h04;
  localparam logic [6:0] REG_NODE_COUNT = 7'h05;
  localparam logic [6:0] REG_BUILD_COUNT = 7'h06;
  localparam logic [6:0] REG_SCRATCH = 7'h07;
  localparam logic [31:0] ID_VALUE = 32'h464C_5842;

  localparam logic [511:0] SENTINEL = {16{32'hdead_beef}};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_desc = '0;
  logic         cmd_done;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic         l2_req_write;
  logic [33:0]  l2_req_addr;
  logic [10:0]  l2_req_tag;
  logic [511:0] l2_req_data;
  logic         l2_rsp_valid;
  logic         l2_rsp_ready;
  logic         l2_rsp_write;
  logic [10:0]  l2_rsp_tag;
  logic [511:0] l2_rsp_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  flaxen_bvh dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_desc       (cmd_desc),
    .cmd_done       (cmd_done),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_req_data    (l2_req_data),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_ready   (l2_rsp_ready),
    .l2_rsp_write   (l2_rsp_write),
    .l2_rsp_tag     (l2_rsp_tag),
    .l2_rsp_data    (l2_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  bvh_tb_l2 u_l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_write (l2_req_write),
    .l2_req_addr  (l2_req_addr),
    .l2_req_tag   (l2_req_tag),
    .l2_req_data  (l2_req_data),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_write (l2_rsp_write),
    .l2_rsp_tag   (l2_rsp_tag),
    .l2_rsp_data  (l2_rsp_data)
  );

  bvh_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock runs 0.1% slow so that its edges drift across the core
  // clock and the synchronisers see every phase.
  initial begin
    #0.7;
    forever #2.002 ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  int     reset_cycles = 0;
  int     release_cycles = 0;
  logic   rst_n_last = 1'b0;
  int     reset_hold = 1000000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    release_cycles <= rst_n ? release_cycles + 1 : 0;
    rst_n_last <= rst_n;
    if (reset_hold > 0) begin
      reset_hold--;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  string  test_name = "workload";
  string  case_dir = "tests/cases";
  bit     checking = 1'b0;
  longint watchdog_ns = 200_000;

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // case files
  logic [511:0] expected [0:MAX_NODES];
  logic [511:0] image [0:MAX_LINES-1];

  task automatic read_expected(input string name, output int count, output int nodes,
                               output bit error, output int lines);
    string path;
    int handle;
    path = {case_dir, "/", name, ".exp"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot open ", path});
    $fclose(handle);
    for (int i = 0; i <= MAX_NODES; i++)
      expected[i] = SENTINEL;
    $readmemh(path, expected);
    count = int'(expected[0][11:0]);
    nodes = int'(expected[0][23:12]);
    error = expected[0][24];
    lines = int'(expected[0][63:32]);
    if (nodes < 1 || nodes > MAX_NODES || expected[nodes] === SENTINEL)
      fail({"bad summary or short file ", path});
  endtask

  task automatic read_image(input string name, input int lines);
    string path;
    int handle;
    path = {case_dir, "/", name, ".mem"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot open ", path});
    $fclose(handle);
    for (int i = 0; i < MAX_LINES; i++)
      image[i] = SENTINEL;
    $readmemh(path, image);
    if (lines < 2 || lines > MAX_LINES || image[lines-1] === SENTINEL)
      fail({"bad line count or short file ", path});
  endtask

  // command port
  string        pending_name = "";
  int           pending_nodes = 0;
  bit           pending_error = 1'b0;
  int           pending_lines = 0;
  int           pending_count = 0;
  logic [33:0]  pending_box = '0;
  logic [33:0]  pending_node = '0;
  logic [127:0] pending_desc = '0;
  bit           pending_bad = 1'b0;
  bit           command_waiting = 1'b0;

  bit           present_request = 1'b0;
  string        present_name = "";
  logic [33:0]  present_box = '0;
  logic [33:0]  present_node = '0;
  int           present_bad_count = -1;

  string        current_name = "";
  int           current_nodes = 0;
  bit           current_error = 1'b0;
  int           current_lines = 0;
  int           current_count = 0;
  logic [33:0]  current_node = '0;
  bit           current_bad = 1'b0;
  bit           build_running = 1'b0;
  int unsigned  build_id = 0;
  longint       accept_cycle = 0;

  string        finished_name = "";
  int           finished_nodes = 0;
  int           finished_count = 0;
  logic [33:0]  finished_node = '0;
  bit           finished_bad = 1'b0;
  bit           finished_error = 1'b0;
  int unsigned  finished_id = 0;
  longint       finished_cycles = 0;
  longint       done_cycle = 0;
  int           finished_reads_max = 0;
  longint       finished_load_end = 0;
  longint       finished_first_write = 0;

  int accepts = 0;
  int dones = 0;
  int aborts = 0;

  // register model
  bit box_error_expected = 1'b0;
  bit desc_error_expected = 1'b0;
  bit errors_known = 1'b0;
  int builds_since_reset = 0;
  int bad_since_reset = 0;

  logic [31:0] random_state = 32'h9e37_79b9;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // placement of images and nodes
  logic [33:0] box_base = 34'h2_7fff_ff00;
  logic [33:0] node_base = 34'h3_0000_fc10;

  function automatic logic [33:0] box_place(input int slot);
    return box_base + 34'(slot) * 34'h1_0000_0400;
  endfunction

  function automatic logic [33:0] node_place(input int slot);
    return node_base + 34'(slot) * 34'h0_0400_1000;
  endfunction

  task automatic load_command();
    int count;
    int nodes;
    bit error;
    int lines;
    logic [31:0] reserved;
    reserved = next_random();
    if (present_bad_count >= 0) begin
      count = present_bad_count;
      nodes = 0;
      error = 1'b0;
      lines = 0;
    end else begin
      read_expected(present_name, count, nodes, error, lines);
      read_image(present_name, lines);
      if (lines != 1 + (24 * count + 63) / 64)
        fail($sformatf("%s: %0d lines for %0d boxes", present_name, lines, count));
      for (int i = 0; i < lines; i++)
        u_l2.place_line(present_box + 34'(i), image[i]);
    end
    pending_name = present_name;
    pending_nodes = nodes;
    pending_error = error;
    pending_lines = lines;
    pending_count = count;
    pending_box = present_box;
    pending_node = present_node;
    pending_bad = present_bad_count >= 0;
    pending_desc = {next_random(), reserved[15:0], 12'(count), present_node, present_box};
    command_waiting = 1'b1;
  endtask

  // tree check
  function automatic string slot_text(input logic [79:0] slot);
    return $sformatf("q %0d %0d %0d - %0d %0d %0d ref %0d:%0d",
                     slot[7:0], slot[15:8], slot[23:16], slot[31:24], slot[39:32], slot[47:40],
                     slot[79], slot[78:48]);
  endfunction

  function automatic string node_text(input logic [511:0] word);
    string text;
    text = $sformatf("origin %0d %0d %0d exp %0d %0d %0d children %0d",
                     word[11:0], word[23:12], word[35:24], word[39:36], word[43:40], word[47:44],
                     word[50:48]);
    for (int j = 0; j < 4; j++)
      text = {text, $sformatf(" | %s", slot_text(word[64 + 80*j +: 80]))};
    return text;
  endfunction

  task automatic check_tree();
    int stack [$];
    int children [$];
    bit visited [int];
    int position;
    int index;
    int count;
    bit error;
    int lines;
    logic [33:0] address;
    logic [511:0] word;
    logic [511:0] masked;

    read_expected(finished_name, count, index, error, lines);
    stack.push_back(0);
    position = 1;
    while (stack.size() != 0) begin
      index = stack.pop_back();
      if (visited.exists(index))
        fail($sformatf("%s: node %0d reached twice", finished_name, index));
      visited[index] = 1'b1;
      address = finished_node + 34'(index);
      if (!u_l2.written_by.exists(address) || u_l2.written_by[address] != finished_id)
        fail($sformatf("%s: node %0d (position %0d) not written by this build", finished_name,
                       index, position));
      if (position > finished_nodes)
        fail($sformatf("%s: tree has more than %0d nodes", finished_name, finished_nodes));
      word = u_l2.memory[address];
      masked = word;
      children.delete();
      for (int j = 0; j < 4; j++) begin
        if (j < int'(word[50:48]) && !word[64 + 80*j + 79]) begin
          children.push_back(int'(word[64 + 80*j + 48 +: 31]));
          masked[64 + 80*j + 48 +: 31] = '0;
        end
      end
      if (masked !== expected[position]) begin
        $display("expected %s", node_text(expected[position]));
        $display("written  %s", node_text(word));
        fail($sformatf("%s: node %0d at position %0d differs", finished_name, index,
                       position));
      end
      position++;
      for (int k = children.size() - 1; k >= 0; k--) begin
        if (children[k] >= finished_nodes)
          fail($sformatf("%s: node %0d refers to node %0d of %0d", finished_name, index,
                         children[k], finished_nodes));
        stack.push_back(children[k]);
      end
    end
    if (position - 1 != finished_nodes)
      fail($sformatf("%s: tree has %0d of %0d nodes", finished_name, position - 1,
                     finished_nodes));
  endtask

  task automatic report_build();
    if (finished_bad)
      $display("%t: descriptor with %s refused", $time, finished_name);
    else
      $display("%t: %s built, %0d nodes in %0d cycles (last read %0d, first write %0d, up to %0d reads outstanding)",
               $time, finished_name, finished_nodes, finished_cycles, finished_load_end,
               finished_first_write, finished_reads_max);
  endtask

  // A response taken at this edge counts as outstanding whichever block
  // runs first, because the builder cannot act on it before the next edge.
  function automatic bit drained();
    return u_l2.reads_outstanding == 0 && u_l2.writes_outstanding == 0
           && u_l2.last_response < cycle;
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = 1'b0;

    if (checking) begin
      // descriptor taken
      if (cmd_valid && cmd_ready) begin
        if (build_running)
          fail("descriptor taken while a build runs");
        taken = 1'b1;
        command_waiting = 1'b0;
        build_id++;
        accepts++;
        current_name = pending_name;
        current_nodes = pending_nodes;
        current_error = pending_error;
        current_lines = pending_lines;
        current_count = pending_count;
        current_node = pending_node;
        current_bad = pending_bad;
        build_running = 1'b1;
        accept_cycle = cycle;
        u_l2.open_window(build_id, pending_box, pending_lines, pending_node, pending_nodes);
      end

      // build finished
      if (cmd_done) begin
        if (!build_running)
          fail("cmd_done with no build running");
        if (current_bad && cycle - accept_cycle != 4)
          fail($sformatf("cmd_done %0d cycles after a refused descriptor, not 4",
                         cycle - accept_cycle));
        if (!drained())
          fail("cmd_done before the last write acknowledgement was taken");
        if (u_l2.reads_seen != current_lines)
          fail($sformatf("%s: %0d of %0d lines read", current_name, u_l2.reads_seen,
                         current_lines));
        if (u_l2.writes_seen != current_nodes)
          fail($sformatf("%s: %0d of %0d nodes written", current_name, u_l2.writes_seen,
                         current_nodes));
        build_running = 1'b0;
        u_l2.window_open = 1'b0;
        finished_name = current_name;
        finished_nodes = current_nodes;
        finished_count = current_count;
        finished_node = current_node;
        finished_bad = current_bad;
        finished_error = current_error;
        finished_id = build_id;
        finished_cycles = cycle - accept_cycle;
        finished_reads_max = u_l2.max_reads_outstanding;
        finished_load_end = u_l2.last_read_return;
        finished_first_write = u_l2.first_write;
        done_cycle = cycle;
        if (current_bad) begin
          desc_error_expected = 1'b1;
          bad_since_reset++;
        end else begin
          box_error_expected |= current_error;
          builds_since_reset++;
          check_tree();
        end
        report_build();
        dones++;
      end

      if (build_running && cycle > accept_cycle && cmd_ready)
        fail("cmd_ready high while a build runs");
      if (build_running && current_bad && cycle - accept_cycle > 4)
        fail("no cmd_done 4 cycles after a refused descriptor");
      if (build_running && cycle - accept_cycle > BUILD_TIMEOUT)
        fail($sformatf("%s: no cmd_done after %0d cycles", current_name, BUILD_TIMEOUT));
      if (cmd_ready && !drained())
        fail($sformatf("cmd_ready high with %0d reads and %0d writes outstanding",
                       u_l2.reads_outstanding, u_l2.writes_outstanding));

      // core reset
      if (!rst_n && reset_cycles >= RESET_QUIET) begin
        if (cmd_ready)
          fail("cmd_ready high in reset");
        if (l2_req_valid)
          fail("l2_req_valid high in reset");
        if (l2_rsp_ready)
          fail("l2_rsp_ready high in reset");
      end
      if (rst_n && release_cycles >= RESET_QUIET && !l2_rsp_ready)
        fail("l2_rsp_ready low outside reset");
      if (!rst_n && build_running) begin
        build_running = 1'b0;
        aborts++;
      end
      if (!rst_n) begin
        errors_known = 1'b0;
        builds_since_reset = 0;
        bad_since_reset = 0;
      end
      if (rst_n && !rst_n_last && !build_running)
        u_l2.window_open = 1'b0;
    end

    if (present_request) begin
      load_command();
      present_request = 1'b0;
    end

    cmd_valid <= command_waiting && !taken;
    cmd_desc <= command_waiting && !taken ? pending_desc
                : {next_random(), next_random(), next_random(), next_random()};
  end

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
  end

  // Descriptors are presented from the test thread. The files are read at
  // the next clock edge by the port monitor.
  task automatic present(input string name, input logic [33:0] box, input logic [33:0] node);
    present_name = name;
    present_box = box;
    present_node = node;
    present_bad_count = -1;
    present_request = 1'b1;
    while (present_request)
      @(posedge clk);
  endtask

  task automatic present_bad(input int count);
    present_name = $sformatf("count %0d", count);
    present_box = box_place(7);
    present_node = node_place(7);
    present_bad_count = count;
    present_request = 1'b1;
    while (present_request)
      @(posedge clk);
  endtask

  task automatic wait_accept(input int target);
    longint start;
    start = cycle;
    while (accepts < target) begin
      @(posedge clk);
      if (cycle - start > ACCEPT_TIMEOUT)
        fail($sformatf("descriptor %s not taken after %0d cycles", pending_name,
                       ACCEPT_TIMEOUT));
    end
  endtask

  task automatic wait_done(input int target);
    while (dones < target)
      @(posedge clk);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reads(input int count);
    longint start;
    start = cycle;
    while (u_l2.reads_outstanding < count) begin
      @(posedge clk);
      if (cycle - start > ACCEPT_TIMEOUT)
        fail($sformatf("fewer than %0d reads outstanding after %0d cycles", count,
                       ACCEPT_TIMEOUT));
    end
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // register checks
  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    u_ring.read(address, value);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    u_ring.write(address, value);
  endtask

  task automatic check_status(input bit idle);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (errors_known && value[1] != box_error_expected)
      fail($sformatf("STATUS.box_error %0d, expected %0d", value[1], box_error_expected));
    if (errors_known && value[2] != desc_error_expected)
      fail($sformatf("STATUS.desc_error %0d, expected %0d", value[2], desc_error_expected));
    if (idle && (value[0] || value[3] || value[6:4] != 3'd0))
      fail($sformatf("STATUS 0x%08h while idle", value));
    if (value[31:7] != '0)
      fail($sformatf("STATUS 0x%08h has reserved bits set", value));
    if (value[2:1] != 2'b00) begin
      write_register(REG_CONTROL, 32'h1);
      read_register(REG_STATUS, value);
      if (value[2:1] != 2'b00)
        fail($sformatf("STATUS 0x%08h after clearing the errors", value));
    end
    box_error_expected = 1'b0;
    desc_error_expected = 1'b0;
    errors_known = 1'b1;
  endtask

  task automatic check_build_count();
    logic [31:0] value;
    int dones_before;
    dones_before = dones;
    read_register(REG_BUILD_COUNT, value);
    if (dones == dones_before && value != builds_since_reset
        && value != builds_since_reset + bad_since_reset)
      fail($sformatf("BUILD_COUNT %0d, expected %0d", value, builds_since_reset));
  endtask

  // Register checks after a build. The next build may already run, so the
  // checks of a counter are skipped when another cmd_done comes meanwhile.
  task automatic check_registers(input bit idle);
    logic [31:0] value;
    int dones_before;
    int nodes;
    int boxes;
    longint cycles;
    nodes = finished_nodes;
    boxes = finished_count;
    cycles = finished_cycles;
    dones_before = dones;
    if (!finished_bad) begin
      read_register(REG_NODE_COUNT, value);
      if (dones == dones_before && value != nodes)
        fail($sformatf("NODE_COUNT %0d, expected %0d", value, nodes));
      read_register(REG_BUILD_CYCLES, value);
      if (dones == dones_before && longint'(value) != cycles)
        fail($sformatf("BUILD_CYCLES %0d, cmd_done came %0d cycles after the descriptor",
                       value, cycles));
      // With 24 boxes or fewer a lane holds at most six records in pass 0,
      // and lane 0 reads alone in later passes, so no lane waits for a credit.
      if (boxes <= 24) begin
        read_register(REG_CONFLICT_CYCLES, value);
        if (dones == dones_before && value != 0)
          fail($sformatf("CONFLICT_CYCLES %0d after %0d boxes", value, boxes));
      end
    end
    check_status(idle);
    check_build_count();
  endtask

  // Whole builds are run by the process below, which keeps the simulator
  // from expanding the register checks at every call.
  string       build_name = "";
  logic [33:0] build_box = '0;
  logic [33:0] build_node = '0;
  int          builds_issued = 0;
  int          builds_served = 0;

  task automatic build(input string name, input logic [33:0] box, input logic [33:0] node);
    build_name = name;
    build_box = box;
    build_node = node;
    builds_issued++;
    while (builds_served != builds_issued)
      @(posedge clk);
  endtask

  initial begin
    int target;
    forever begin
      while (builds_served == builds_issued)
        @(posedge clk);
      target = dones + 1;
      present(build_name, build_box, build_node);
      wait_accept(accepts + 1);
      wait_done(target);
      check_registers(1'b1);
      builds_served++;
    end
  end

  task automatic bad_build(input int count);
    int target;
    target = dones + 1;
    present_bad(count);
    wait_accept(accepts + 1);
    wait_done(target);
  endtask

  // resets
  task automatic power_on_reset();
    repeat (20) @(posedge clk);
    checking = 1'b1;
    u_l2.checking = 1'b1;
    u_ring.reset(40);
    reset_hold = 4;
    while (!rst_n || !ring_rst_n)
      @(posedge clk);
    u_ring.checking = 1'b1;
  endtask

  // Pulse rst_n alone for a number of cycles. A descriptor given by name is
  // presented a number of cycles before the reset ends (lead), or in the
  // first cycle after it for a lead of 0, and then waits on the port.
  task automatic core_reset(input int length, input int lead, input string name,
                            input logic [33:0] box, input logic [33:0] node);
    reset_hold = length;
    while (reset_hold > lead)
      @(posedge clk);
    if (name != "")
      present(name, box, node);
    while (reset_hold > 0 || !rst_n)
      @(posedge clk);
  endtask

  task automatic expect_phase(input string phase_name, input int low, input int high);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (!value[0] || value[3] || int'(value[6:4]) < low || int'(value[6:4]) > high)
      fail($sformatf("STATUS 0x%08h in %s", value, phase_name));
  endtask

  // pack phase, from the first line write to cmd_done
  task automatic check_pack(input string name, input int cycles);
    longint pack;
    pack = finished_cycles - finished_first_write;
    $display("%t: %s pack cycles %0d", $time, name, pack);
    if (finished_name != name)
      fail($sformatf("pack cycles of %s taken from %s", name, finished_name));
    if (pack != cycles)
      fail($sformatf("%s: %0d pack cycles, expected %0d", name, pack, cycles));
  endtask

  task automatic test_workload();
    logic [31:0] build_cycles;
    logic [31:0] conflict_cycles;
    present("random_2048_a", box_place(0), node_place(0));
    wait_accept(1);
    wait_done(1);
    check_pack("random_2048_a", RANDOM_A_PACK_CYCLES);
    present("random_2048_b", box_place(1), node_place(1));
    check_registers(1'b0);
    wait_done(2);
    check_pack("random_2048_b", RANDOM_B_PACK_CYCLES);
    present("random_2048_c", box_place(2), node_place(2));
    check_registers(1'b0);
    wait_done(3);
    check_pack("random_2048_c", RANDOM_C_PACK_CYCLES);
    check_registers(1'b1);
    read_register(REG_BUILD_CYCLES, build_cycles);
    read_register(REG_CONFLICT_CYCLES, conflict_cycles);
    if (conflict_cycles > build_cycles)
      fail($sformatf("CONFLICT_CYCLES %0d above BUILD_CYCLES %0d", conflict_cycles,
                     build_cycles));
    $display("FIGURE build_cycles %0d", build_cycles);
    $display("FIGURE conflict_cycles %0d", conflict_cycles);
    if (build_cycles != WORKLOAD_BUILD_CYCLES)
      fail($sformatf("BUILD_CYCLES %0d, expected %0d", build_cycles, WORKLOAD_BUILD_CYCLES));
    if (conflict_cycles != WORKLOAD_CONFLICT_CYCLES)
      fail($sformatf("CONFLICT_CYCLES %0d, expected %0d", conflict_cycles,
                     WORKLOAD_CONFLICT_CYCLES));
    if (build_cycles - conflict_cycles > BUILD_CYCLE_TARGET)
      fail($sformatf("BUILD_CYCLES less CONFLICT_CYCLES %0d, above %0d",
                     build_cycles - conflict_cycles, BUILD_CYCLE_TARGET));
  endtask

  task automatic test_equal();
    build("equal_2048", box_place(0), node_place(0));
    $display("FIGURE equal_build_cycles %0d", finished_cycles);
    if (finished_cycles != EQUAL_BUILD_CYCLES)
      fail($sformatf("equal_2048 took %0d cycles, expected %0d", finished_cycles,
                     EQUAL_BUILD_CYCLES));
    check_pack("equal_2048", EQUAL_PACK_CYCLES);

    // finished nodes of this tree hand back almost no reservation
    build("reserve_2048", box_place(1), node_place(1));
    $display("FIGURE reserve_build_cycles %0d", finished_cycles);
    if (finished_cycles != RESERVE_BUILD_CYCLES)
      fail($sformatf("reserve_2048 took %0d cycles, expected %0d", finished_cycles,
                     RESERVE_BUILD_CYCLES));

    // Growing continuations of all four lane groups meet, so the room flag
    // that one continuation leaves decides the next group's continuation.
    build("comb_2048", box_place(0), node_place(0));
    if (finished_cycles != COMB_BUILD_CYCLES)
      fail($sformatf("comb_2048 took %0d cycles, expected %0d", finished_cycles,
                     COMB_BUILD_CYCLES));
  endtask

  task automatic test_planar();
    // Lane 2 sends two refit arrivals into its crossbar queue in one cycle,
    // after one arrival alone. The case goes first because that timing holds
    // for the first build after the power-on reset: after the builds below it
    // takes one cycle more and the arrivals come apart.
    build("straddle_1700", box_place(0), node_place(0));

    build("planar_2048", box_place(0), node_place(0));
    check_pack("planar_2048", PLANAR_PACK_CYCLES);
    build("chain_31", box_place(0), node_place(0));
    build("skewed_2048", box_place(1), node_place(1));
    check_pack("skewed_2048", SKEWED_PACK_CYCLES);

    // The root lies in lane 2 and holds leaf 0, so a context of lane group 2
    // reads a leaf from lane 0, whose leaf channel then rests with that
    // response.
    build("far_leaf_1601", box_place(0), node_place(0));
  endtask

  // Small clusters go to the same lines as the large one, so a node or line
  // left over from it is caught.
  task automatic test_small();
    build("random_2048_a", box_place(0), node_place(0));
    for (int i = 1; i <= 5; i++)
      build($sformatf("small_%0d", i), box_place(0), node_place(0));
    build("pairs_16", box_place(0), node_place(0));
    build("top_face_4", box_place(0), node_place(0));
  endtask

  task automatic test_nonfinite();
    build("nonfinite_64", box_place(0), node_place(0));
    if (!finished_error)
      fail("nonfinite_64 is not marked with a box error");
    build("header_error_8", box_place(0), node_place(0));
    if (!finished_error)
      fail("header_error_8 is not marked with a box error");
    build("grid_limit_16", box_place(0), node_place(0));
    build("random_2048_b", box_place(1), node_place(1));
    check_status(1'b1);
  endtask

  task automatic test_ready_drops();
    u_l2.ready_mode = 2;
    build("random_2048_a", box_place(0), node_place(0));
    u_l2.ready_mode = 1;
    build("pairs_16", box_place(1), node_place(1));
    u_l2.ready_mode = 2;
    build("equal_2048", box_place(2), node_place(2));
  endtask

  task automatic test_reorder();
    u_l2.ready_mode = 1;
    u_l2.latency_min = 4;
    u_l2.latency_max = 200;
    u_l2.reorder = 1'b1;
    build("random_2048_c", box_place(0), node_place(0));
    u_l2.ready_mode = 0;
    u_l2.latency_min = 1;
    u_l2.latency_max = 120;
    build("planar_2048", box_place(1), node_place(1));
    build("small_3", box_place(2), node_place(2));
  endtask

  task automatic test_stalls();
    u_l2.ready_mode = 3;
    u_l2.latency_min = 16;
    u_l2.latency_max = 300;
    build("equal_2048", box_place(0), node_place(0));
    build("random_2048_b", box_place(1), node_place(1));
  endtask

  task automatic test_busy();
    logic [31:0] value;
    present("random_2048_a", box_place(0), node_place(0));
    wait_accept(1);
    wait_cycles(200);
    present("random_2048_b", box_place(1), node_place(1));
    expect_phase("load", 1, 1);
    write_register(REG_SCRATCH, 32'ha5c3_0ff1);
    read_register(REG_SCRATCH, value);
    if (value != 32'ha5c3_0ff1)
      fail($sformatf("SCRATCH 0x%08h during a build", value));
    read_register(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID 0x%08h", value));
    wait_cycles(2000);
    expect_phase("sort", 2, 3);
    write_register(REG_SCRATCH, 32'h5a3c_f00e);
    read_register(REG_SCRATCH, value);
    if (value != 32'h5a3c_f00e)
      fail($sformatf("SCRATCH 0x%08h during a build", value));
    check_build_count();
    wait_done(1);
    wait_accept(2);
    $display("%t: waiting descriptor taken %0d cycles after cmd_done", $time,
             accept_cycle - done_cycle);
    check_registers(1'b0);
    expect_phase("second build", 1, 5);
    wait_done(2);
    check_registers(1'b1);
    read_register(REG_SCRATCH, value);
    if (value != 32'h5a3c_f00e)
      fail($sformatf("SCRATCH 0x%08h after two builds", value));
  endtask

  // Abort a build by a core reset at a given cycle after its descriptor
  // and present the next one during the reset or just after it.
  task automatic abort_build(input string first, input longint moment, input string second,
                             input string phase_name, input int low, input int high,
                             input int length, input int lead, input bit traffic);
    int target;
    int stale;
    longint start;
    longint release_cycle;
    present(first, box_place(0), node_place(0));
    wait_accept(accepts + 1);
    start = accept_cycle;
    wait_until(start + moment - 150);
    expect_phase(phase_name, low, high);
    wait_until(start + moment);
    $display("%t: core reset in %s, %0d cycles after the descriptor, %0d reads and %0d writes outstanding",
             $time, phase_name, moment, u_l2.reads_outstanding, u_l2.writes_outstanding);
    stale = u_l2.stale_returned;
    target = dones + 1;
    core_reset(length, lead, second, box_place(0), node_place(0));
    release_cycle = cycle;
    wait_accept(accepts + 1);
    $display("%t: descriptor taken %0d cycles after the reset, %0d stale responses drained",
             $time, accept_cycle - release_cycle, u_l2.stale_returned - stale);
    if (traffic && u_l2.stale_returned == stale)
      fail("no stale responses after the reset");
    wait_done(target);
    check_registers(1'b1);
  endtask

  // the first build after a core reset, with its reference figure
  task automatic equal_after_reset(input string moment);
    logic [31:0] value;
    int target;
    target = dones + 1;
    wait_accept(accepts + 1);
    wait_done(target);
    check_registers(1'b1);
    $display("%t: equal_2048 after a core reset %s: %0d cycles", $time, moment,
             finished_cycles);
    if (finished_cycles != EQUAL_BUILD_CYCLES)
      fail($sformatf("equal_2048 after a core reset %s took %0d cycles, expected %0d", moment,
                     finished_cycles, EQUAL_BUILD_CYCLES));
    read_register(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID 0x%08h", value));
  endtask

  // A read met by a core reset a number of clk cycles after the ring edge
  // that takes its command byte. The reset lasts 8 cycles and falls at the
  // first clk edge after that ring edge for a delay of 0. A refusal is
  // allowed, and so is done with the value held before the reset.
  task automatic core_reset_in_read(input logic [6:0] address, input logic [31:0] held,
                                    input int delay);
    logic [7:0] status;
    logic [31:0] value;
    bit aborted;
    int sent;
    sent = u_ring.commands_sent;
    fork
      u_ring.access(1'b0, address, '0, status, value, aborted);
      begin
        while (u_ring.commands_sent == sent || u_ring.ring_cycle <= u_ring.command_cycle)
          @(posedge ring_clk);
        if (delay > 0) begin
          repeat (delay) @(posedge clk);
          @(negedge clk);
        end
        reset_hold = 8;
      end
    join
    if (aborted || !(status == 8'h01 || (status == 8'h00 && value == held)))
      fail($sformatf("read of 0x%02h met by a core reset %0d clk cycles after its command byte answered 0x%02h with 0x%08h, held 0x%08h",
                     address, delay, status, value, held));
    while (reset_hold > 0 || !rst_n)
      @(posedge clk);
  endtask

  task automatic read_after_core_reset(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] status;
    bit aborted;
    int tries;
    tries = 0;
    status = 8'h01;
    while (status == 8'h01) begin
      u_ring.access(1'b0, address, '0, status, value, aborted);
      tries++;
      if (tries > 20)
        fail("accesses still refused long after the core reset");
    end
  endtask

  task automatic core_reset_in_reads();
    logic [31:0] value;
    for (int delay = 0; delay <= 40; delay++) begin
      core_reset_in_read(REG_ID, ID_VALUE, delay);
      read_after_core_reset(REG_ID, value);
      if (value != ID_VALUE)
        fail($sformatf("ID 0x%08h after a core reset in a read", value));
    end

    // desc_error set, so that a STATUS cleared by the reset shows
    for (int delay = 0; delay <= 40; delay++) begin
      bad_build(0);
      read_after_core_reset(REG_STATUS, value);
      if (!value[2])
        fail($sformatf("STATUS 0x%08h after a refused descriptor", value));
      core_reset_in_read(REG_STATUS, value, delay);
    end
    read_after_core_reset(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID 0x%08h after a core reset in a read of STATUS", value));
    $display("%t: core resets in reads of ID and STATUS", $time);
  endtask

  task automatic test_core_reset();
    string first_names [3] = '{"random_2048_b", "random_2048_a", "random_2048_c"};
    string second_names [3] = '{"random_2048_c", "random_2048_b", "random_2048_a"};
    string phase_names [3] = '{"load", "sort", "pack"};
    int phase_low [3] = '{1, 2, 5};
    int phase_high [3] = '{1, 3, 5};
    longint moment;
    longint load_end;
    longint first_write;
    longint total;
    int stale;
    int target;
    longint release_cycle;
    longint wait_start;

    core_reset_in_reads();
    build("random_2048_a", box_place(0), node_place(0));
    load_end = finished_load_end;
    first_write = finished_first_write;
    total = finished_cycles;

    // load, sort and pack in turn
    for (int step = 0; step < 3; step++) begin
      moment = step == 0 ? load_end / 2
               : step == 1 ? load_end + (first_write - load_end) * 2 / 5
               : (first_write + total) / 2;
      abort_build(first_names[step], moment, second_names[step], phase_names[step],
                  phase_low[step], phase_high[step], step == 1 ? 8 : RESET_LENGTH,
                  step == 1 ? 0 : 3, step != 1);
    end

    // two resets close together, with long read latencies
    u_l2.latency_min = 100;
    u_l2.latency_max = 400;
    u_l2.reorder = 1'b1;
    present("random_2048_b", box_place(0), node_place(0));
    wait_accept(accepts + 1);
    wait_reads(32);
    stale = u_l2.stale_returned;
    $display("%t: core reset with %0d reads outstanding", $time, u_l2.reads_outstanding);
    core_reset(RESET_LENGTH, 0, "", '0, '0);
    wait_cycles(3);
    if (u_l2.reads_outstanding == 0)
      fail("no reads outstanding for the second reset");
    $display("%t: second core reset with %0d reads outstanding", $time,
             u_l2.reads_outstanding);
    core_reset(RESET_LENGTH, 0, "random_2048_a", box_place(0), node_place(0));
    release_cycle = cycle;
    wait_accept(accepts + 1);
    $display("%t: descriptor taken %0d cycles after the reset, %0d stale responses drained",
             $time, accept_cycle - release_cycle, u_l2.stale_returned - stale);

    // and one early in the build that follows
    wait_reads(32);
    stale = u_l2.stale_returned;
    $display("%t: core reset %0d cycles into random_2048_a, %0d reads outstanding", $time,
             cycle - accept_cycle, u_l2.reads_outstanding);
    target = dones + 1;
    core_reset(RESET_LENGTH, 0, "small_4", box_place(0), node_place(0));
    release_cycle = cycle;
    wait_accept(accepts + 1);
    $display("%t: descriptor taken %0d cycles after the reset, %0d stale responses drained",
             $time, accept_cycle - release_cycle, u_l2.stale_returned - stale);
    wait_done(target);
    check_registers(1'b1);
    if (aborts != 5)
      fail($sformatf("%0d builds aborted, expected 5", aborts));

    // Core resets while the packer is stopped, first idle with its clock
    // gates closed, then in the pack phase after the last line write with
    // the write acknowledgements still on their way.
    u_l2.latency_min = 64;
    u_l2.latency_max = 64;
    u_l2.reorder = 1'b0;
    build("pairs_16", box_place(0), node_place(0));
    wait_cycles(40);
    core_reset(RESET_LENGTH, 0, "equal_2048", box_place(1), node_place(1));
    equal_after_reset("while idle");

    u_l2.latency_min = 200;
    u_l2.latency_max = 200;
    present("random_2048_b", box_place(0), node_place(0));
    wait_accept(accepts + 1);
    wait_start = cycle;
    while (u_l2.writes_seen != current_nodes) begin
      @(posedge clk);
      if (cycle - wait_start > BUILD_TIMEOUT)
        fail("last line of random_2048_b not written");
    end
    wait_cycles(30);
    if (!build_running || u_l2.writes_outstanding == 0)
      fail("no write acknowledgement outstanding for the reset after the last line");
    $display("%t: core reset 30 cycles after the last line write, %0d writes outstanding",
             $time, u_l2.writes_outstanding);
    u_l2.latency_min = 64;
    u_l2.latency_max = 64;
    core_reset(RESET_LENGTH, 0, "equal_2048", box_place(1), node_place(1));
    equal_after_reset("after the last line write");
    if (aborts != 6)
      fail($sformatf("%0d builds aborted, expected 6", aborts));
  endtask

  // SCRATCH must show the write of value either never or once.
  task automatic settle_scratch(input logic [31:0] value, input bit done);
    logic [31:0] first;
    logic [31:0] later;
    read_register(REG_SCRATCH, first);
    if (done && first != value)
      fail($sformatf("SCRATCH 0x%08h after a write of 0x%08h that was done", first, value));
    if (!done && first == value)
      fail($sformatf("SCRATCH took the refused write of 0x%08h", value));
    wait_cycles(300);
    read_register(REG_SCRATCH, later);
    if (later != first)
      fail($sformatf("SCRATCH changed from 0x%08h to 0x%08h with no write", first, later));
  endtask

  // Core reset a given number of ring cycles into a SCRATCH write. The
  // answer is returned with the value read back once accesses are taken
  // again, starting in the first ring cycles after the reset.
  task automatic core_reset_in_write(input logic [31:0] data, input int delay, input int length,
                                     output logic [7:0] answer, output logic [31:0] after);
    logic [7:0] status;
    logic [31:0] value;
    bit aborted;
    int tries;
    fork
      u_ring.access(1'b1, REG_SCRATCH, data, answer, value, aborted);
      begin
        repeat (delay) @(posedge ring_clk);
        reset_hold = length;
      end
    join
    if (aborted)
      fail("ring access cut by a core reset");
    if (reset_hold > 200) begin
      u_ring.access(1'b0, REG_ID, '0, status, value, aborted);
      if (status != 8'h01)
        fail("access not refused while the core is in reset");
    end
    while (reset_hold > 0)
      @(posedge clk);
    tries = 0;
    status = 8'h01;
    while (status == 8'h01) begin
      u_ring.access(1'b0, REG_SCRATCH, '0, status, after, aborted);
      tries++;
      if (tries > 20)
        fail("accesses still refused long after the core reset");
    end
    $display("%t: core reset %0d ring cycles into a write, answer 0x%02h, %0d accesses refused after it, SCRATCH 0x%08h",
             $time, delay, answer, tries - 1, after);
  endtask

  // The status byte of a write comes a fixed number of ring cycles after
  // its command byte, one fewer when the request is launched just ahead of
  // a clk edge. The ring clock drifts 4 ps a cycle against clk, so an
  // access that starts with ring edges at least 0.3 clk periods ahead of
  // clk edges keeps the usual count for the next 75 ring cycles.
  task automatic ring_edges_clear();
    realtime edge_time;
    forever begin
      @(posedge ring_clk);
      edge_time = $realtime;
      @(posedge clk);
      if ($realtime - edge_time >= 0.3 * period_ns)
        break;
    end
  endtask

  task automatic expect_id(input string moment);
    logic [7:0] status;
    logic [31:0] value;
    bit aborted;
    u_ring.access(1'b0, REG_ID, '0, status, value, aborted);
    if (status != 8'h00 || value != ID_VALUE)
      fail($sformatf("read of ID %s answered 0x%02h with 0x%08h", moment, status, value));
  endtask

  // Stray write command bytes sent in the last three cycles of an answer
  // must be dropped, and a frame sent in the cycle after it must be taken.
  task automatic stray_bytes();
    localparam logic [7:0] STRAY = {1'b1, REG_SCRATCH};
    logic [31:0] value;
    logic [31:0] second;
    logic [7:0] status;
    logic [7:0] first_status;
    int latency;
    int lead;

    // after the status byte of a write
    ring_edges_clear();
    write_register(REG_SCRATCH, 32'h3c5a_0f96);
    latency = int'(u_ring.status_cycle - u_ring.command_cycle);
    for (int ahead = 2; ahead >= 0; ahead--) begin
      ring_edges_clear();
      u_ring.stray_after_command(STRAY, latency - ahead);
      write_register(REG_SCRATCH, 32'h6d2f_0a41 + ahead);
      lead = int'(u_ring.status_cycle - u_ring.stray_sent_cycle);
      if (lead != ahead)
        fail($sformatf("stray byte %0d cycles ahead of the status byte of a write, meant %0d",
                       lead, ahead));
      expect_id($sformatf("after a stray byte %0d cycles ahead of a write's status byte", ahead));
      $display("%t: stray byte in ring cycle %0d, %0d ahead of a write's status byte, dropped",
               $time, u_ring.stray_sent_cycle, ahead);
    end
    read_register(REG_SCRATCH, value);
    if (value != 32'h6d2f_0a41)
      fail($sformatf("SCRATCH 0x%08h after stray bytes in write answers", value));

    // in the last three answer bytes of a read
    for (int position = 3; position <= 5; position++) begin
      u_ring.stray_in_answer(STRAY, position);
      expect_id($sformatf("with a stray byte in answer byte %0d", position));
      if (u_ring.stray_sent_cycle != u_ring.status_cycle + position - 1)
        fail($sformatf("stray byte in cycle %0d, answer byte %0d in cycle %0d",
                       u_ring.stray_sent_cycle, position, u_ring.status_cycle + position - 1));
      expect_id($sformatf("after a stray byte in answer byte %0d", position));
      $display("%t: stray byte in ring cycle %0d, answer byte %0d of a read, dropped", $time,
               u_ring.stray_sent_cycle, position);
    end
    read_register(REG_SCRATCH, value);
    if (value != 32'h6d2f_0a41)
      fail($sformatf("SCRATCH 0x%08h after stray bytes in read answers", value));

    // frames sent in the first cycle after an answer
    u_ring.access_pair(1'b1, REG_SCRATCH, 32'h4b1e_7d28, 1'b0, REG_SCRATCH, '0, first_status,
                       value, status, second);
    if (u_ring.command_cycle != u_ring.follow_answer_end + 1)
      fail("read of SCRATCH not sent in the cycle after a write's status byte");
    if (first_status != 8'h00)
      fail($sformatf("write of SCRATCH answered 0x%02h", first_status));
    if (status != 8'h00 || second != 32'h4b1e_7d28)
      fail($sformatf("read of SCRATCH sent after a write's status byte answered 0x%02h with 0x%08h",
                     status, second));
    u_ring.stray_in_answer(STRAY, 5);
    u_ring.access_pair(1'b0, REG_ID, '0, 1'b0, REG_SCRATCH, '0, first_status, value, status,
                       second);
    if (u_ring.command_cycle != u_ring.stray_sent_cycle + 1
        || u_ring.stray_sent_cycle != u_ring.follow_answer_end)
      fail("stray byte and read of SCRATCH not sent in and after the last answer byte of ID");
    if (first_status != 8'h00 || value != ID_VALUE)
      fail($sformatf("read of ID with a stray byte in its last answer byte answered 0x%02h with 0x%08h",
                     first_status, value));
    if (status != 8'h00 || second != 32'h4b1e_7d28)
      fail($sformatf("read of SCRATCH sent after the stray byte answered 0x%02h with 0x%08h",
                     status, second));
    $display("%t: frames taken in the first cycle after an answer", $time);
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    logic [7:0] status;
    bit aborted;
    bit cleared;
    int received;

    stray_bytes();
    write_register(REG_SCRATCH, 32'h1111_2222);
    present("random_2048_a", box_place(0), node_place(0));
    wait_accept(1);
    wait_cycles(500);

    // ring reset two bytes into a write frame
    fork
      u_ring.access(1'b1, REG_SCRATCH, 32'h3333_4444, status, value, aborted);
      begin
        repeat (3) @(posedge ring_clk);
        u_ring.reset(10);
      end
    join
    if (!aborted)
      fail("write frame not cut by the ring reset");
    u_ring.read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID 0x%08h in the first ring cycle after a ring reset", value));
    read_register(REG_SCRATCH, value);
    if (value != 32'h1111_2222)
      fail($sformatf("SCRATCH 0x%08h after a cut write frame", value));
    $display("%t: ring reset in a write frame", $time);

    // ring reset in the answer of a read, with a byte sent during the reset
    wait_cycles(1500);
    received = u_ring.answer_bytes;
    fork
      u_ring.access(1'b0, REG_SCRATCH, '0, status, value, aborted);
      begin
        while (u_ring.answer_bytes == received)
          @(posedge ring_clk);
        u_ring.reset_hold = 12;
        repeat (5) @(posedge ring_clk);
        u_ring.send_stray({1'b0, REG_ID});
        while (u_ring.reset_hold > 1)
          @(posedge ring_clk);
      end
    join
    u_ring.read(REG_SCRATCH, value);
    if (value != 32'h1111_2222)
      fail($sformatf("SCRATCH 0x%08h in the first ring cycle after a ring reset", value));
    $display("%t: ring reset in a read answer", $time);

    // ring reset one cycle after a whole write frame
    wait_cycles(1500);
    fork
      u_ring.access(1'b1, REG_SCRATCH, 32'h5555_6666, status, value, aborted);
      begin
        repeat (7) @(posedge ring_clk);
        u_ring.reset(10);
      end
    join
    read_register(REG_SCRATCH, value);
    if (value != 32'h1111_2222 && value != 32'h5555_6666)
      fail($sformatf("SCRATCH 0x%08h after a ring reset in a write", value));
    settle_scratch(value, 1'b1);
    $display("%t: ring reset after a write frame, SCRATCH 0x%08h", $time, value);

    // frames sent while ring_rst_n is low
    write_register(REG_SCRATCH, 32'h2468_ace0);
    u_ring.reset_with_bytes(20, '{{1'b1, REG_SCRATCH}, 8'hdf, 8'h9b, 8'h57, 8'h13,
                                  {1'b1, REG_SCRATCH}, 8'h11, 8'h22});
    u_ring.read(REG_SCRATCH, value);
    if (value != 32'h2468_ace0)
      fail($sformatf("SCRATCH 0x%08h after a write frame sent in a ring reset", value));
    u_ring.reset_with_bytes(12, '{{1'b1, REG_SCRATCH}, 8'h33, 8'h44, 8'h55, 8'h66,
                                  {1'b0, REG_ID}});
    u_ring.read(REG_SCRATCH, value);
    if (value != 32'h2468_ace0)
      fail($sformatf("SCRATCH 0x%08h after a read of ID sent in a ring reset", value));
    write_register(REG_SCRATCH, 32'h0f1e_2d3c);
    read_register(REG_SCRATCH, value);
    if (value != 32'h0f1e_2d3c)
      fail($sformatf("SCRATCH 0x%08h after frames sent in ring resets", value));
    $display("%t: frames sent in ring resets dropped", $time);

    wait_done(1);
    check_registers(1'b1);

    // core reset in a ring write, builder idle
    write_register(REG_SCRATCH, 32'h7777_8888);
    core_reset_in_write(32'h9999_aaaa, 2, 400, status, value);
    if (status == 8'h00 && value != 32'h9999_aaaa)
      fail($sformatf("SCRATCH 0x%08h after a write that was done", value));
    if (status == 8'h01 && value == 32'h9999_aaaa)
      fail("SCRATCH took a refused write");
    cleared = status == 8'h01 && value != 32'h7777_8888;
    read_register(REG_BUILD_COUNT, value);
    if (value != 0)
      fail($sformatf("BUILD_COUNT %0d after a core reset", value));
    check_status(1'b1);

    // A core reset soon after a whole write frame may meet the request in
    // the crossing. When SCRATCH is cleared by the reset, a refused write
    // must leave it cleared, so a write repeated after the reset shows.
    for (int delay = 8; delay <= 11; delay++) begin
      write_register(REG_SCRATCH, 32'hbbbb_cccc);
      core_reset_in_write(32'hdddd_eeee, delay, 60, status, value);
      if (value != 32'hdddd_eeee && value != 32'hbbbb_cccc && !cleared)
        fail($sformatf("SCRATCH 0x%08h after a core reset in a write", value));
      if (status == 8'h01 && value == 32'hdddd_eeee && cleared)
        fail("SCRATCH took a refused write after the core reset");
      settle_scratch(value, 1'b1);
    end
    write_register(REG_SCRATCH, 32'hbbbb_cccc);
    settle_scratch(32'hbbbb_cccc, 1'b1);
    build("small_3", box_place(1), node_place(1));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns [4] = '{32'hffff_ffff, 32'h0000_0000, 32'h1234_5678, 32'hedcb_a987};
    logic [6:0] unused [5] = '{7'h08, 7'h25, 7'h42, 7'h5f, 7'h7f};

    read_register(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID 0x%08h", value));
    check_status(1'b1);
    check_build_count();
    foreach (patterns[i]) begin
      write_register(REG_SCRATCH, patterns[i]);
      read_register(REG_SCRATCH, value);
      if (value != patterns[i])
        fail($sformatf("SCRATCH 0x%08h, written 0x%08h", value, patterns[i]));
    end

    // unused and read-only addresses
    foreach (unused[i])
      write_register(unused[i], 32'hffff_ffff);
    write_register(REG_ID, 32'h0);
    write_register(REG_BUILD_COUNT, 32'hffff);
    foreach (unused[i]) begin
      read_register(unused[i], value);
      if (value != 0)
        fail($sformatf("register 0x%02h reads 0x%08h", unused[i], value));
    end
    read_register(REG_CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL reads 0x%08h", value));
    read_register(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID 0x%08h after a write", value));
    read_register(REG_SCRATCH, value);
    if (value != patterns[3])
      fail($sformatf("SCRATCH 0x%08h after writes elsewhere", value));
    check_build_count();

    // refused descriptors
    bad_build(0);
    check_status(1'b1);
    bad_build(2049);
    bad_build(4095);
    build("small_2", box_place(0), node_place(0));
    build("chain_31", box_place(0), node_place(0));

    // a CONTROL write without bit 0 keeps the errors
    bad_build(3000);
    write_register(REG_CONTROL, 32'hffff_fffe);
    check_status(1'b1);
    check_build_count();
  endtask

  initial begin
    int seed_value;
    logic [31:0] value;
    seed_value = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed_value));
    random_state ^= 32'(seed_value) * 32'h0101_0101;
    u_l2.seed(32'(seed_value) * 32'h0001_0003);
    u_ring.seed(32'(seed_value) * 32'h0007_0005);
    $timeformat(-9, 0, " ns", 0);
    $display("test %s, clk %0.3f ns", test_name, period_ns);

    power_on_reset();
    read_register(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID 0x%08h after reset", value));
    check_status(1'b1);
    $display("%t: out of reset", $time);

    case (test_name)
      "workload": test_workload();
      "equal": test_equal();
      "planar": test_planar();
      "small": test_small();
      "nonfinite": test_nonfinite();
      "ready_drops": test_ready_drops();
      "reorder": test_reorder();
      "busy": test_busy();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "registers": test_registers();
      "stalls": test_stalls();
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    if (u_l2.pending.size() != 0 || build_running || command_waiting)
      fail("traffic left at the end");
    $display("%t: %0d builds, %0d aborted, %0d L2 requests (%0d cycles held by ready), %0d ring accesses",
             $time, dones, aborts, u_l2.requests_total, u_l2.requests_held, u_ring.accesses);
    $display("BENCH PASS");
    $finish;
  end

endmodule
