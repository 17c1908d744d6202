module flaxen_bvh_directed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_NODES = 2048;
  localparam int MAX_LINES = 769;
  localparam longint BUILD_TIMEOUT = 30000;
  localparam longint ACCEPT_TIMEOUT = 20000;
  localparam int RESET_LENGTH = 12;
  localparam int RESET_QUIET = 7;

  // reference cycle figure, Flaxen-BVH specification, section Cycle budget
  localparam int EQUAL_BUILD_CYCLES = 6441;

  // pack cycles from the first line write to cmd_done, Packer, section Cycle count
  localparam int RANDOM_A_PACK_CYCLES = 1570;
  localparam int RANDOM_B_PACK_CYCLES = 1537;
  localparam int PLANAR_PACK_CYCLES = 1627;
  localparam int SKEWED_PACK_CYCLES = 1531;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_CONTROL = 7'h02;
  localparam logic [6:0] REG_BUILD_CYCLES = 7'h03;
  localparam logic [6:0] REG_NODE_COUNT = 7'h05;
  localparam logic [6:0] REG_BUILD_COUNT = 7'h06;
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

  // 0.1% slow, as in the top-level testbench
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

  string  test_name = "pack_planar";
  string  case_dir = "tests/cases";
  bit     checking = 1'b0;
  longint watchdog_ns = 100_000;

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
  logic [33:0]  pending_box = '0;
  logic [33:0]  pending_node = '0;
  logic [127:0] pending_desc = '0;
  bit           command_waiting = 1'b0;

  bit           present_request = 1'b0;
  string        present_name = "";
  logic [33:0]  present_box = '0;
  logic [33:0]  present_node = '0;

  string        current_name = "";
  int           current_nodes = 0;
  bit           current_error = 1'b0;
  int           current_lines = 0;
  logic [33:0]  current_node = '0;
  bit           build_running = 1'b0;
  int unsigned  build_id = 0;
  longint       accept_cycle = 0;

  string        finished_name = "";
  int           finished_nodes = 0;
  logic [33:0]  finished_node = '0;
  int unsigned  finished_id = 0;
  longint       finished_cycles = 0;
  longint       finished_first_write = 0;

  int accepts = 0;
  int dones = 0;
  int aborts = 0;

  // register model
  bit box_error_expected = 1'b0;
  bit errors_known = 1'b0;
  int builds_since_reset = 0;

  logic [31:0] random_state = 32'h9e37_79b9;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // placement of images and nodes, as in the top-level testbench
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
    read_expected(present_name, count, nodes, error, lines);
    read_image(present_name, lines);
    if (lines != 1 + (24 * count + 63) / 64)
      fail($sformatf("%s: %0d lines for %0d boxes", present_name, lines, count));
    for (int i = 0; i < lines; i++)
      u_l2.place_line(present_box + 34'(i), image[i]);
    pending_name = present_name;
    pending_nodes = nodes;
    pending_error = error;
    pending_lines = lines;
    pending_box = present_box;
    pending_node = present_node;
    pending_desc = {next_random(), reserved[15:0], 12'(count), present_node, present_box};
    command_waiting = 1'b1;
  endtask

  // tree check, from the root in slot order against the model's nodes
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
      if (masked !== expected[position])
        fail($sformatf("%s: node %0d at position %0d differs", finished_name, index,
                       position));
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

  // A response taken at this edge counts as outstanding whichever block
  // runs first, because the builder cannot act on it before the next edge.
  function automatic bit drained();
    return u_l2.reads_outstanding == 0 && u_l2.writes_outstanding == 0
           && u_l2.last_response < cycle;
  endfunction

  // port monitor
  longint last_write_cycle = -1;

  always @(posedge clk) begin
    bit taken;
    taken = 1'b0;

    if (checking) begin
      if (l2_req_valid && l2_req_ready && l2_req_write && rst_n)
        last_write_cycle = cycle;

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
        current_node = pending_node;
        build_running = 1'b1;
        accept_cycle = cycle;
        u_l2.open_window(build_id, pending_box, pending_lines, pending_node, pending_nodes);
      end

      if (cmd_done) begin
        if (!build_running)
          fail("cmd_done with no build running");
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
        finished_node = current_node;
        finished_id = build_id;
        finished_cycles = cycle - accept_cycle;
        finished_first_write = u_l2.first_write;
        box_error_expected |= current_error;
        builds_since_reset++;
        check_tree();
        $display("%t: %s built, %0d nodes in %0d cycles (first write %0d, pack %0d)", $time,
                 finished_name, finished_nodes, finished_cycles, finished_first_write,
                 finished_cycles - finished_first_write);
        dones++;
      end

      if (build_running && cycle > accept_cycle && cmd_ready)
        fail("cmd_ready high while a build runs");
      if (build_running && cycle - accept_cycle > BUILD_TIMEOUT)
        fail($sformatf("%s: no cmd_done after %0d cycles", current_name, BUILD_TIMEOUT));
      if (cmd_ready && !drained())
        fail($sformatf("cmd_ready high with %0d reads and %0d writes outstanding",
                       u_l2.reads_outstanding, u_l2.writes_outstanding));

      // core reset, from the eighth cycle of rst_n low and of rst_n high
      if (!rst_n && reset_cycles >= RESET_QUIET) begin
        if (cmd_ready)
          fail("cmd_ready high in reset");
        if (cmd_done)
          fail("cmd_done in reset");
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

  // Descriptors are presented from the test thread and read at the next
  // clock edge by the port monitor.
  task automatic present(input string name, input logic [33:0] box, input logic [33:0] node);
    present_name = name;
    present_box = box;
    present_node = node;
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

  // registers
  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    u_ring.read(address, value);
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    u_ring.write(address, value);
  endtask

  task automatic check_status();
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if (errors_known && value[1] != box_error_expected)
      fail($sformatf("STATUS.box_error %0d, expected %0d", value[1], box_error_expected));
    if (errors_known && value[2])
      fail("STATUS.desc_error set with no refused descriptor");
    if (value[0] || value[3] || value[6:4] != 3'd0)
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
    errors_known = 1'b1;
  endtask

  task automatic check_registers();
    logic [31:0] value;
    read_register(REG_NODE_COUNT, value);
    if (value != finished_nodes)
      fail($sformatf("NODE_COUNT %0d, expected %0d", value, finished_nodes));
    read_register(REG_BUILD_CYCLES, value);
    if (longint'(value) != finished_cycles)
      fail($sformatf("BUILD_CYCLES %0d, cmd_done came %0d cycles after the descriptor",
                     value, finished_cycles));
    read_register(REG_BUILD_COUNT, value);
    if (value != builds_since_reset)
      fail($sformatf("BUILD_COUNT %0d, expected %0d", value, builds_since_reset));
    check_status();
  endtask

  task automatic build(input string name, input logic [33:0] box, input logic [33:0] node);
    int target;
    target = dones + 1;
    present(name, box, node);
    wait_accept(accepts + 1);
    wait_done(target);
    check_registers();
  endtask

  task automatic check_pack(input string name, input int cycles);
    longint pack;
    pack = finished_cycles - finished_first_write;
    $display("FIGURE %s_pack_cycles %0d", name, pack);
    if (finished_name != name)
      fail($sformatf("pack figure of %s taken from %s", name, finished_name));
    if (pack != cycles)
      fail($sformatf("%s: %0d pack cycles, expected %0d", name, pack, cycles));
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

  // Pulse rst_n alone. A descriptor given by name is presented in the first
  // cycle after the reset and waits on the port.
  task automatic core_reset(input int length, input string name, input logic [33:0] box,
                            input logic [33:0] node);
    reset_hold = length;
    while (reset_hold > 0)
      @(posedge clk);
    if (name != "")
      present(name, box, node);
    while (!rst_n)
      @(posedge clk);
  endtask

  // the first build after a core reset, with its reference figure
  task automatic equal_after_reset(input string moment);
    logic [31:0] value;
    int target;
    target = dones + 1;
    wait_accept(accepts + 1);
    wait_done(target);
    check_registers();
    $display("%t: equal_2048 after a core reset %s: %0d cycles", $time, moment,
             finished_cycles);
    if (finished_cycles != EQUAL_BUILD_CYCLES)
      fail($sformatf("equal_2048 after a core reset %s took %0d cycles, expected %0d", moment,
                     finished_cycles, EQUAL_BUILD_CYCLES));
    read_register(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID 0x%08h", value));
  endtask

  // runs
  task automatic test_pack_random();
    build("random_2048_a", box_place(0), node_place(0));
    check_pack("random_2048_a", RANDOM_A_PACK_CYCLES);
    build("random_2048_b", box_place(1), node_place(1));
    check_pack("random_2048_b", RANDOM_B_PACK_CYCLES);
  endtask

  task automatic test_pack_planar();
    build("planar_2048", box_place(0), node_place(0));
    check_pack("planar_2048", PLANAR_PACK_CYCLES);
    build("chain_31", box_place(0), node_place(0));
    build("skewed_2048", box_place(1), node_place(1));
    check_pack("skewed_2048", SKEWED_PACK_CYCLES);
  endtask

  // Core resets while the packer is stopped: idle after a build, and in
  // the pack phase after the last line has gone out, while the write
  // acknowledgements are still on their way.
  task automatic test_list_reset();
    longint wait_start;
    build("pairs_16", box_place(0), node_place(0));
    wait_cycles(40);
    core_reset(RESET_LENGTH, "equal_2048", box_place(1), node_place(1));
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
    $display("%t: core reset %0d cycles after the last line, %0d writes outstanding", $time,
             cycle - last_write_cycle, u_l2.writes_outstanding);
    u_l2.latency_min = 64;
    u_l2.latency_max = 64;
    core_reset(RESET_LENGTH, "equal_2048", box_place(1), node_place(1));
    equal_after_reset("after the last line");
    if (aborts != 1)
      fail($sformatf("%0d builds aborted, expected 1", aborts));
  endtask

  // The case is timed so that lane 2 sends two refit arrivals into its
  // crossbar queue in one cycle, after one arrival alone.
  task automatic test_straddle();
    build("straddle_1700", box_place(0), node_place(0));
  endtask

  // A context of lane group 2 reads leaf 0 from lane 0, whose leaf channel
  // then rests with that response while group 2 reads on.
  task automatic test_far_leaf();
    build("far_leaf_1601", box_place(0), node_place(0));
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
    check_status();

    case (test_name)
      "pack_random": test_pack_random();
      "pack_planar": test_pack_planar();
      "list_reset": test_list_reset();
      "straddle": test_straddle();
      "far_leaf": test_far_leaf();
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    if (u_l2.pending.size() != 0 || build_running || command_waiting)
      fail("traffic left at the end");
    $display("%t: %0d builds, %0d aborted, %0d L2 requests, %0d ring accesses", $time, dones,
             aborts, u_l2.requests_total, u_ring.accesses);
    $display("BENCH PASS");
    $finish;
  end

endmodule
