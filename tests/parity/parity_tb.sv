module parity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_NODES = 2048;
  localparam int MAX_LINES = 769;
  localparam longint BUILD_TIMEOUT = 30000;
  localparam int RESET_LENGTH = 12;
  localparam int LOOK_CYCLES = 16;

  // edges after the node SRAM samples the failing read, Parity ECO, Error timing
  localparam int CTL_ERROR_EDGE = 2;
  localparam int SPINE_EDGE = 3;
  localparam int STATUS_EDGE = 4;

  localparam int PHASE_HISTOGRAM = 2;
  localparam int PHASE_REFIT = 4;
  localparam int PHASE_PACK = 5;

  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_CONTROL = 7'h02;
  localparam logic [6:0] REG_BUILD_CYCLES = 7'h03;
  localparam logic [6:0] REG_NODE_COUNT = 7'h05;

  localparam logic [511:0] SENTINEL = {16{32'hdead_beef}};
  localparam logic [33:0] BOX_LINE = 34'h2_7fff_ff00;
  localparam logic [33:0] NODE_LINE = 34'h3_0000_fc10;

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

  // The lane ports, the spine's registers of the lane errors and the
  // register file's access strobe are seen from here, since only the ring
  // shows the error outside the top.
  logic [3:0]  lane_error;
  logic [3:0]  spine_error;
  logic        register_access;
  logic [3:0]  record_valid;
  logic [99:0] record [4];
  logic [2:0]  phase;

  assign lane_error = {dut.u_lane3.ctl_error, dut.u_lane2.ctl_error, dut.u_lane1.ctl_error,
                       dut.u_lane0.ctl_error};
  assign spine_error = {dut.g_port[3].u_port.error_q, dut.g_port[2].u_port.error_q,
                        dut.g_port[1].u_port.error_q, dut.g_port[0].u_port.error_q};
  assign register_access = dut.u_reg_file.reg_valid;
  assign record_valid = {dut.u_lane3.xo_valid[0], dut.u_lane2.xo_valid[0], dut.u_lane1.xo_valid[0],
                         dut.u_lane0.xo_valid[0]};
  assign record[0] = dut.u_lane0.xo_data[99:0];
  assign record[1] = dut.u_lane1.xo_data[99:0];
  assign record[2] = dut.u_lane2.xo_data[99:0];
  assign record[3] = dut.u_lane3.xo_data[99:0];
  assign phase = dut.u_lane0.ctl_phase;

  // clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.7;
    forever #2.002 ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  int     reset_hold = 1000000;
  logic   rst_n_last = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst_n_last <= rst_n;
    if (reset_hold > 0) begin
      reset_hold--;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // The SRAM model stamps its accesses with the count of this edge, set
  // half a cycle ahead so that no process at the edge can race it.
  always @(negedge clk)
    fakeram_flip::cycle = cycle;

  string case_name = "";
  string case_dir = "tests/cases";
  string words_path = "";

  // The caller is held here, since $finish takes effect only at the end
  // of the time step and a check in a loop would run on.
  task automatic fail(input string message);
    $display("BENCH FAIL: %s: cycle %0d: %s", case_name, cycle, message);
    $finish;
    forever
      @(posedge clk);
  endtask

  initial begin
    longint watchdog_ns;
    watchdog_ns = 400_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog after %0d ns", watchdog_ns));
  end

  // case files
  logic [511:0] expected [0:MAX_NODES];
  logic [511:0] image [0:MAX_LINES-1];
  int           case_count;
  int           case_nodes;
  bit           case_error;
  int           case_lines;

  task automatic read_case(input string name);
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
    case_count = int'(expected[0][11:0]);
    case_nodes = int'(expected[0][23:12]);
    case_error = expected[0][24];
    case_lines = int'(expected[0][63:32]);
    path = {case_dir, "/", name, ".mem"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot open ", path});
    $fclose(handle);
    for (int i = 0; i < MAX_LINES; i++)
      image[i] = SENTINEL;
    $readmemh(path, image);
    if (case_lines < 2 || case_lines > MAX_LINES || image[case_lines-1] === SENTINEL)
      fail({"short image ", path});
  endtask

  // observations, cleared at each descriptor
  longint      accept_cycle = -1;
  longint      done_cycle = -1;
  longint      sort_cycle = -1;
  longint      refit_cycle = -1;
  longint      pack_cycle = -1;
  longint      lane_rise [4];
  longint      spine_rise [4];
  longint      access_cycle = -1;
  logic [3:0]  error_at_accept = '0;
  logic [3:0]  error_at_sort = '0;
  logic [3:0]  lane_error_last = '0;
  logic [3:0]  spine_error_last = '0;
  logic [99:0] records [longint];
  int          record_lane = 0;

  function automatic void clear_rises();
    for (int l = 0; l < 4; l++) begin
      lane_rise[l] = -1;
      spine_rise[l] = -1;
    end
  endfunction

  function automatic void clear_observations();
    done_cycle = -1;
    sort_cycle = -1;
    refit_cycle = -1;
    pack_cycle = -1;
    records.delete();
    clear_rises();
  endfunction

  function automatic bit any_rise();
    for (int l = 0; l < 4; l++)
      if (lane_rise[l] >= 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Each value is sampled just before an edge, so a register that rises
  // in this sample was set by the edge before it.
  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_error[l] && !lane_error_last[l] && lane_rise[l] < 0)
        lane_rise[l] = cycle - 1;
      if (spine_error[l] && !spine_error_last[l] && spine_rise[l] < 0)
        spine_rise[l] = cycle - 1;
    end
    if (register_access && access_cycle < 0)
      access_cycle = cycle;
    if (record_valid[record_lane])
      records[cycle] = record[record_lane];
    if (phase == 3'(PHASE_HISTOGRAM) && sort_cycle < 0) begin
      sort_cycle = cycle;
      error_at_sort = lane_error;
    end
    if (phase == 3'(PHASE_REFIT) && refit_cycle < 0)
      refit_cycle = cycle;
    if (phase == 3'(PHASE_PACK) && pack_cycle < 0)
      pack_cycle = cycle;
    lane_error_last = lane_error;
    spine_error_last = spine_error;
  end

  // command port
  bit           command_waiting = 1'b0;
  logic [127:0] command = '0;
  bit           build_running = 1'b0;
  int unsigned  build_id = 0;
  int           dones = 0;

  always @(posedge clk) begin
    bit taken;
    taken = 1'b0;
    if (cmd_valid && cmd_ready) begin
      taken = 1'b1;
      command_waiting = 1'b0;
      build_id++;
      build_running = 1'b1;
      accept_cycle = cycle;
      error_at_accept = lane_error;
      clear_observations();
      u_l2.open_window(build_id, BOX_LINE, case_lines, NODE_LINE, case_nodes);
    end
    if (cmd_done) begin
      if (!build_running)
        fail("cmd_done with no build running");
      if (u_l2.reads_seen != case_lines)
        fail($sformatf("%0d of %0d lines read", u_l2.reads_seen, case_lines));
      if (u_l2.writes_seen != case_nodes)
        fail($sformatf("%0d of %0d nodes written", u_l2.writes_seen, case_nodes));
      build_running = 1'b0;
      u_l2.window_open = 1'b0;
      done_cycle = cycle;
      dones++;
    end
    if (build_running && cycle - accept_cycle > BUILD_TIMEOUT)
      fail($sformatf("no cmd_done after %0d cycles", BUILD_TIMEOUT));
    if (!rst_n)
      build_running = 1'b0;
    if (rst_n && !rst_n_last && !build_running)
      u_l2.window_open = 1'b0;
    cmd_valid <= command_waiting && !taken;
    cmd_desc <= command;
  end

  task automatic start_build(input string name);
    int accepts;
    read_case(name);
    for (int i = 0; i < case_lines; i++)
      u_l2.place_line(BOX_LINE + 34'(i), image[i]);
    command = {68'd0, 12'(case_count), NODE_LINE, BOX_LINE};
    accepts = build_id;
    command_waiting = 1'b1;
    while (build_id == accepts)
      @(posedge clk);
  endtask

  task automatic finish_build();
    while (build_running)
      @(posedge clk);
    if (done_cycle < 0)
      fail("build ended without cmd_done");
  endtask

  // The reset value of the sticky errors is not assumed, so they are read
  // and cleared after the reset.
  task automatic core_reset();
    bit box_error;
    reset_hold = RESET_LENGTH;
    while (reset_hold > 0 || !rst_n)
      @(posedge clk);
    read_status(box_error);
    if (box_error)
      clear_errors();
  endtask

  // tree check, as in the top-level testbench
  task automatic check_tree();
    int stack [$];
    int children [$];
    bit visited [int];
    int position;
    int index;
    logic [33:0] address;
    logic [511:0] word;
    logic [511:0] masked;
    stack.push_back(0);
    position = 1;
    while (stack.size() != 0) begin
      index = stack.pop_back();
      if (visited.exists(index))
        fail($sformatf("node %0d reached twice", index));
      visited[index] = 1'b1;
      address = NODE_LINE + 34'(index);
      if (!u_l2.written_by.exists(address) || u_l2.written_by[address] != build_id)
        fail($sformatf("node %0d not written by this build", index));
      if (position > case_nodes)
        fail($sformatf("tree has more than %0d nodes", case_nodes));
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
        fail($sformatf("output node %0d at position %0d differs from the expected image", index,
                       position));
      position++;
      for (int k = children.size() - 1; k >= 0; k--) begin
        if (children[k] >= case_nodes)
          fail($sformatf("node %0d refers to node %0d of %0d", index, children[k], case_nodes));
        stack.push_back(children[k]);
      end
    end
    if (position - 1 != case_nodes)
      fail($sformatf("tree has %0d of %0d nodes", position - 1, case_nodes));
  endtask

  task automatic read_status(output bit box_error);
    logic [31:0] value;
    u_ring.read(REG_STATUS, value);
    box_error = value[1];
  endtask

  // A read whose request reaches the register file after the stated edge
  // of STATUS.box_error must show it. The edge itself is inside the
  // register file and is not seen at its ports.
  task automatic read_status_after(input longint read, input bit box_error_expected);
    logic [31:0] value;
    access_cycle = -1;
    u_ring.read(REG_STATUS, value);
    if (access_cycle <= read + STATUS_EDGE)
      fail($sformatf("STATUS read at edge %0d after the failing read, too early to judge edge %0d",
                     access_cycle - read, STATUS_EDGE));
    if (value[1] != box_error_expected)
      fail($sformatf("STATUS.box_error %0d in a read taken %0d edges after the failing read, expected %0d",
                     value[1], access_cycle - read, box_error_expected));
    $display("STATUS read taken %0d edges after the failing read: box_error %0d", access_cycle - read,
             value[1]);
  endtask

  task automatic clear_errors();
    bit box_error;
    u_ring.write(REG_CONTROL, 32'h1);
    read_status(box_error);
    if (box_error)
      fail("STATUS.box_error still set after a clear through CONTROL");
  endtask

  task automatic check_registers(input bit box_error_expected, output longint cycles);
    logic [31:0] value;
    bit box_error;
    u_ring.read(REG_NODE_COUNT, value);
    if (value != case_nodes)
      fail($sformatf("NODE_COUNT %0d, expected %0d", value, case_nodes));
    u_ring.read(REG_BUILD_CYCLES, value);
    cycles = value;
    read_status(box_error);
    if (box_error != box_error_expected)
      fail($sformatf("STATUS.box_error %0d after the build, expected %0d", box_error,
                     box_error_expected));
  endtask

  // node SRAMs of the lanes, found by instance path
  int ram_lane [int];
  int ram_sram [int];

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  task automatic find_node_rams();
    for (int id = 0; id < fakeram_flip::paths.size(); id++)
      for (int l = 0; l < 4; l++)
        for (int s = 0; s < 2; s++)
          if (find(fakeram_flip::paths[id], $sformatf("u_lane%0d.", l)) >= 0
              && find(fakeram_flip::paths[id], $sformatf("u_node%0d.", s)) >= 0) begin
            ram_lane[id] = l;
            ram_sram[id] = s;
            fakeram_flip::watched[id] = 1'b1;
          end
    if (ram_lane.num() != 8)
      fail($sformatf("%0d node SRAMs found among %0d SRAM instances, expected 8", ram_lane.num(),
                     fakeram_flip::paths.size()));
  endtask

  function automatic int node_ram(input int node);
    foreach (ram_lane[id])
      if (ram_lane[id] == node >> 9 && ram_sram[id] == (node & 1))
        return id;
    return -1;
  endfunction

  function automatic int node_of(input int id, input logic [7:0] address);
    return ram_lane[id] * 512 + int'(address) * 2 + ram_sram[id];
  endfunction

  function automatic logic [3:0] parity_of(input logic [99:0] data);
    logic [3:0] bits;
    for (int f = 0; f < 4; f++)
      bits[f] = ~^data[25*f +: 25];
    return bits;
  endfunction

  // cases
  typedef enum {PACK, REFIT} point_t;
  typedef enum {UNCHANGED, UNDEFINED} result_t;

  string   case_file;
  int      flip_node;
  int      flip_bits [$];
  point_t  flip_point;
  bit      detected;
  bit      read_expected;
  result_t result;
  bit      prior_error;
  bit      writes_only;

  task automatic choose(input string name);
    prior_error = 1'b0;
    writes_only = 1'b0;
    read_expected = 1'b1;
    case (name)
      // node records before their pack reads, one field each
      "pack_field0": begin case_file = "pairs_16"; flip_node = 4; flip_bits = '{5}; flip_point = PACK; detected = 1; result = UNDEFINED; end
      "pack_field1": begin case_file = "pairs_16"; flip_node = 9; flip_bits = '{33}; flip_point = PACK; detected = 1; result = UNDEFINED; end
      "pack_field2": begin case_file = "chain_31"; flip_node = 12; flip_bits = '{61}; flip_point = PACK; detected = 1; result = UNDEFINED; end
      "pack_field3": begin case_file = "chain_31"; flip_node = 17; flip_bits = '{97}; flip_point = PACK; detected = 1; result = UNDEFINED; end
      "pack_parity": begin case_file = "pairs_16"; flip_node = 3; flip_bits = '{101}; flip_point = PACK; detected = 1; result = UNCHANGED; end
      "pack_double": begin case_file = "pairs_16"; flip_node = 6; flip_bits = '{3, 7}; flip_point = PACK; detected = 0; result = UNDEFINED; end
      "pack_spare": begin case_file = "pairs_16"; flip_node = 5; flip_bits = '{110}; flip_point = PACK; detected = 0; result = UNCHANGED; end
      // first-arrival words read by the second arrival
      "refit_field0": begin case_file = "chain_31"; flip_node = 8; flip_bits = '{14}; flip_point = REFIT; detected = 1; result = UNDEFINED; end
      "refit_field1": begin case_file = "chain_31"; flip_node = 21; flip_bits = '{45}; flip_point = REFIT; detected = 1; result = UNDEFINED; end
      "refit_field2": begin case_file = "chain_31"; flip_node = 14; flip_bits = '{70}; flip_point = REFIT; detected = 1; result = UNDEFINED; end
      "refit_field3": begin case_file = "chain_31"; flip_node = 27; flip_bits = '{88}; flip_point = REFIT; detected = 1; result = UNDEFINED; end
      "refit_parity": begin case_file = "chain_31"; flip_node = 11; flip_bits = '{103}; flip_point = REFIT; detected = 1; result = UNCHANGED; end
      "refit_double": begin case_file = "chain_31"; flip_node = 19; flip_bits = '{60, 102}; flip_point = REFIT; detected = 0; result = UNDEFINED; end
      // the second arrival takes the record from the forwarding table
      "refit_forwarded": begin case_file = "chain_31"; flip_node = 0; flip_bits = '{2}; flip_point = REFIT; detected = 0; read_expected = 0; result = UNCHANGED; end
      // a lane already holds the error of a non-finite box
      "prior_error": begin case_file = "nonfinite_64"; flip_node = 20; flip_bits = '{100}; flip_point = PACK; detected = 1; result = UNCHANGED; prior_error = 1; end
      "prior_error_lane1": begin case_file = "nonfinite_lane1_64"; flip_node = 20; flip_bits = '{100}; flip_point = PACK; detected = 1; result = UNCHANGED; prior_error = 1; end
      // the other lanes and larger trees
      "lane1_pack": begin case_file = "random_2048_a"; flip_node = 700; flip_bits = '{30}; flip_point = PACK; detected = 1; result = UNDEFINED; end
      "lane2_pack": begin case_file = "random_2048_a"; flip_node = 1101; flip_bits = '{102}; flip_point = PACK; detected = 1; result = UNCHANGED; end
      "lane3_pack": begin case_file = "random_2048_a"; flip_node = 1800; flip_bits = '{90}; flip_point = PACK; detected = 1; result = UNDEFINED; end
      "lane1_refit": begin case_file = "random_2048_a"; flip_node = 519; flip_bits = '{80}; flip_point = REFIT; detected = 1; result = UNDEFINED; end
      "lane2_refit": begin case_file = "random_2048_a"; flip_node = 1535; flip_bits = '{1}; flip_point = REFIT; detected = 1; result = UNDEFINED; end
      "lane3_refit": begin case_file = "random_2048_a"; flip_node = 1545; flip_bits = '{52}; flip_point = REFIT; detected = 1; result = UNDEFINED; end
      // stored words without a flip
      "writes_pairs_16": begin case_file = "pairs_16"; writes_only = 1; end
      "writes_random_2048_a": begin case_file = "random_2048_a"; writes_only = 1; end
      default: fail("unknown case");
    endcase
  endtask

  // Every node SRAM write of the build stores odd parity in bits 103:100
  // and zero above; each internal node's word is written twice, by the
  // first and the second arrival, and its last value is the model's word.
  task automatic check_writes();
    logic [127:0] last [int];
    int count [int];
    int handle;
    int node;
    int lane;
    int sram;
    int address;
    int fields;
    logic [127:0] word;
    int words;
    foreach (fakeram_flip::write_log[i]) begin
      word = fakeram_flip::write_log[i].data;
      node = node_of(fakeram_flip::write_log[i].ram, fakeram_flip::write_log[i].address);
      if (word[103:100] !== parity_of(word[99:0]))
        fail($sformatf("node %0d written with parity %b over a record that needs %b", node,
                       word[103:100], parity_of(word[99:0])));
      if (word[127:104] !== '0)
        fail($sformatf("node %0d written with bits 127:104 0x%06h", node, word[127:104]));
      last[node] = word;
      count[node] = count.exists(node) ? count[node] + 1 : 1;
    end
    for (int p = 0; p < 2048; p++) begin
      if (p < case_count - 1 && (!count.exists(p) || count[p] != 2))
        fail($sformatf("node %0d written %0d times, expected 2", p, count.exists(p) ? count[p] : 0));
      if (p >= case_count - 1 && count.exists(p))
        fail($sformatf("node %0d written, above count - 2", p));
    end
    $display("%0d node SRAM writes, each with odd parity in bits 103:100", fakeram_flip::write_log.size());
    if (words_path == "")
      return;
    handle = $fopen(words_path, "r");
    if (handle == 0)
      fail({"cannot open ", words_path});
    words = 0;
    while ($fscanf(handle, "word %d lane %d sram %d address %d %h\n", node, lane, sram, address,
                   word) == 5) begin
      if (!last.exists(node) || last[node] !== word)
        fail($sformatf("node %0d holds %032h after refit, the model gives %032h", node,
                       last.exists(node) ? last[node] : 'x, word));
      words++;
    end
    $fclose(handle);
    if (words != case_count - 1)
      fail($sformatf("%0d model words in %s, expected %0d", words, words_path, case_count - 1));
    $display("%0d node words equal the model's", words);
  endtask

  // The error's path from the failing read (edge 0) to the lane's port,
  // the spine's register and the STATUS bit, each at its stated edge. A
  // lane that already holds its error shows nothing new, and with any lane
  // holding one, STATUS.box_error is not set again.
  task automatic check_timing(input int ram, input logic [3:0] errors_before);
    longint read;
    int lane;
    read = fakeram_flip::read_cycles[0];
    lane = ram_lane[ram];
    if (flip_point == PACK && (pack_cycle < 0 || read < pack_cycle))
      fail($sformatf("first read of the flipped word at edge %0d, before the pack phase (%0d)", read,
                     pack_cycle));
    if (flip_point == REFIT && (refit_cycle < 0 || read < refit_cycle || (pack_cycle >= 0 && read >= pack_cycle)))
      fail($sformatf("first read of the flipped word at edge %0d, outside refit (%0d to %0d)", read,
                     refit_cycle, pack_cycle));
    if (flip_point == PACK) begin
      if (!records.exists(read + 2) || records[read + 2] !== fakeram_flip::stored[99:0])
        fail("the flipped record is not on xo_ channel 0 in the cycle after the read");
    end
    for (int l = 0; l < 4; l++) begin
      if (l != lane && lane_rise[l] >= 0)
        fail($sformatf("ctl_error of lane %0d rose, the flip is in lane %0d", l, lane));
    end
    if (errors_before[lane]) begin
      if (lane_rise[lane] >= 0)
        fail($sformatf("ctl_error of lane %0d rose again", lane));
      read_status_after(read, 1'b0);
      return;
    end
    if (lane_rise[lane] < 0)
      fail($sformatf("no error: ctl_error of lane %0d stays low after the failing read at edge %0d", lane, read));
    if (lane_rise[lane] != read + CTL_ERROR_EDGE)
      fail($sformatf("ctl_error of lane %0d set at edge %0d after the read, expected %0d", lane,
                     lane_rise[lane] - read, CTL_ERROR_EDGE));
    if (spine_rise[lane] != read + SPINE_EDGE)
      fail($sformatf("the spine's error of lane %0d set at edge %0d after the read, expected %0d", lane,
                     spine_rise[lane] - read, SPINE_EDGE));
    $display("flipped word read at edge %0d: ctl_error +%0d, spine's lane error +%0d", read,
             lane_rise[lane] - read, spine_rise[lane] - read);
    read_status_after(read, errors_before == '0);
  endtask

  task automatic check_quiet();
    longint read;
    read = fakeram_flip::read_cycles.size() != 0 ? fakeram_flip::read_cycles[0] : -1;
    for (int l = 0; l < 4; l++)
      if (lane_rise[l] >= 0)
        fail($sformatf("ctl_error of lane %0d set at edge %0d, the flip is not to be detected (read at %0d)", l,
                       lane_rise[l], read));
  endtask

  task automatic wait_for_read();
    longint start;
    start = cycle;
    while (fakeram_flip::read_cycles.size() == 0 && (build_running || dones == 0)) begin
      @(posedge clk);
      if (cycle - start > BUILD_TIMEOUT)
        fail("the flipped word is never read");
    end
    if (fakeram_flip::read_cycles.size() == 0)
      return;
    while (cycle < fakeram_flip::read_cycles[0] + LOOK_CYCLES)
      @(posedge clk);
  endtask

  task automatic run_flip();
    int ram;
    logic [127:0] mask;
    longint flipped_cycles;
    longint clean_cycles;
    longint clear_cycle;
    logic [3:0] errors_before;
    ram = node_ram(flip_node);
    if (ram < 0)
      fail($sformatf("no node SRAM for node %0d", flip_node));
    mask = '0;
    foreach (flip_bits[i])
      mask[flip_bits[i]] = 1'b1;
    record_lane = ram_lane[ram];
    fakeram_flip::arm(ram, 8'((flip_node & 511) >> 1), flip_point == REFIT ? 1 : 2, mask);
    $display("flip node %0d (lane %0d, SRAM %0d, address %0d) mask %032h on its %0s write", flip_node,
             ram_lane[ram], ram_sram[ram], (flip_node & 511) >> 1, mask,
             flip_point == REFIT ? "first-arrival" : "node-record");

    start_build(case_file);
    errors_before = error_at_accept;

    // clear the box error of the load before the flipped word is read
    clear_cycle = -1;
    if (prior_error) begin
      while (sort_cycle < 0)
        @(posedge clk);
      if (error_at_sort == '0)
        fail("no lane holds an error after the load of a case with a non-finite box");
      clear_errors();
      clear_cycle = cycle;
      clear_rises();
      errors_before = lane_error;
    end

    wait_for_read();
    if (fakeram_flip::flip_cycles.size() != 1)
      fail($sformatf("the flip landed %0d times", fakeram_flip::flip_cycles.size()));
    if (!read_expected && fakeram_flip::read_cycles.size() != 0)
      fail($sformatf("the flipped first-arrival word is read at edge %0d, the case needs a forwarded arrival",
                     fakeram_flip::read_cycles[0]));
    if (read_expected && fakeram_flip::read_cycles.size() == 0)
      fail("the build ended without reading the flipped word");
    if (prior_error && fakeram_flip::read_cycles[0] <= clear_cycle)
      fail("the flipped word was read before the clear");

    if (detected) begin
      check_timing(ram, errors_before);
    end else begin
      check_quiet();
      if (read_expected)
        read_status_after(fakeram_flip::read_cycles[0], 1'b0);
    end

    // the record is no longer consistent, so the build is ended by a reset
    if (result == UNDEFINED) begin
      core_reset();
      $display("build ended by a core reset %0d cycles after the read", cycle - fakeram_flip::read_cycles[0]);
      fakeram_flip::disarm();
      start_build(case_file);
      finish_build();
      check_tree();
      if (!case_error && any_rise())
        fail("ctl_error rose in the build after the core reset");
      check_registers(case_error, clean_cycles);
      $display("next build clean: %0d cycles, no error", clean_cycles);
      return;
    end

    finish_build();
    if (!detected)
      check_quiet();
    check_tree();
    check_registers(prior_error ? 1'b0 : case_error | detected, flipped_cycles);
    if (detected && !prior_error)
      clear_errors();

    // the same build without the flip, which must take as many cycles and
    // start its load with the error cleared
    fakeram_flip::disarm();
    start_build(case_file);
    finish_build();
    check_tree();
    if (detected && !case_error && !error_at_accept[ram_lane[ram]])
      fail("ctl_error low at the next descriptor, before its load");
    if (!case_error && error_at_sort != '0)
      fail($sformatf("ctl_error 0x%h at the end of the next load", error_at_sort));
    check_registers(case_error, clean_cycles);
    if (clean_cycles != flipped_cycles)
      fail($sformatf("%0d cycles with the flip, %0d without", flipped_cycles, clean_cycles));
    $display("%0d cycles with and without the flip; error cleared by the next load", clean_cycles);
  endtask

  task automatic run_writes();
    longint cycles;
    start_build(case_file);
    finish_build();
    check_tree();
    check_registers(case_error, cycles);
    check_writes();
  endtask

  initial begin
    bit box_error;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("words=%s", words_path));
    $timeformat(-9, 0, " ns", 0);
    $display("case %s, clk %0.3f ns", case_name, period_ns);
    choose(case_name);

    // power-on reset, both resets together
    repeat (20) @(posedge clk);
    u_l2.checking = 1'b1;
    u_ring.reset(40);
    reset_hold = 4;
    while (!rst_n || !ring_rst_n)
      @(posedge clk);
    u_ring.checking = 1'b1;
    find_node_rams();
    read_status(box_error);
    if (box_error)
      clear_errors();

    if (writes_only)
      run_writes();
    else
      run_flip();

    $display("BENCH PASS");
    $finish;
  end

endmodule
