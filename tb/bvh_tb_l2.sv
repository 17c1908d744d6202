module bvh_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l2_req_valid,
  output logic         l2_req_ready,
  input  logic         l2_req_write,
  input  logic [33:0]  l2_req_addr,
  input  logic [10:0]  l2_req_tag,
  input  logic [511:0] l2_req_data,
  output logic         l2_rsp_valid,
  input  logic         l2_rsp_ready,
  output logic         l2_rsp_write,
  output logic [10:0]  l2_rsp_tag,
  output logic [511:0] l2_rsp_data
);

  typedef struct {
    logic         write;
    logic [10:0]  tag;
    logic [511:0] data;
    longint       due;
  } response_t;

  localparam int READ_LIMIT = 64;

  // memory image and the build that last touched each line
  logic [511:0] memory [logic [33:0]];
  int unsigned  written_by [logic [33:0]];
  int unsigned  read_by [logic [33:0]];

  // fabric behaviour, set by the test
  // ready_mode: 0 always, 1 random, 2 single-cycle drops, 3 long stalls
  int ready_mode = 0;
  int latency_min = 64;
  int latency_max = 64;
  bit reorder = 1'b0;

  // window of the build that may issue requests
  bit          window_open = 1'b0;
  int unsigned build_id = 0;
  logic [33:0] box_line = '0;
  int          lines = 0;
  logic [33:0] node_line = '0;
  int          nodes = 0;
  longint      window_start = 0;

  // per-build counts
  int     reads_seen = 0;
  int     writes_seen = 0;
  longint last_read_return = 0;
  longint first_write = -1;

  // traffic counts
  response_t pending [$];
  int     reads_outstanding = 0;
  int     writes_outstanding = 0;
  int     stale_returned = 0;
  longint last_response = -1;
  int     requests_total = 0;
  int     requests_held = 0;
  int     max_reads_outstanding = 0;
  bit     checking = 1'b0;
  longint cycle = 0;

  logic [31:0] random_state = 32'h6d2b_79f5;
  int          stall_left = 0;
  bit          ready_last = 1'b1;

  // request waiting for ready
  bit           held = 1'b0;
  logic         held_write = 1'b0;
  logic [33:0]  held_addr = '0;
  logic [10:0]  held_tag = '0;
  logic [511:0] held_data = '0;

  // response on the pins
  bit          showing = 1'b0;
  bit          showing_read = 1'b0;

  initial begin
    l2_req_ready = 1'b1;
    l2_rsp_valid = 1'b0;
    l2_rsp_write = 1'b0;
    l2_rsp_tag = '0;
    l2_rsp_data = '0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++)
      line[32*i +: 32] = next_random();
    return line;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: l2 at cycle %0d: %s", cycle, message);
    $finish;
  endtask

  function automatic void seed(input logic [31:0] value);
    random_state = value ^ 32'h6d2b_79f5;
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  function automatic void place_line(input logic [33:0] address, input logic [511:0] line);
    memory[address] = line;
  endfunction

  function automatic void open_window(input int unsigned id, input logic [33:0] box,
                                      input int line_count, input logic [33:0] node,
                                      input int node_count);
    window_open = 1'b1;
    build_id = id;
    box_line = box;
    lines = line_count;
    node_line = node;
    nodes = node_count;
    window_start = cycle;
    reads_seen = 0;
    writes_seen = 0;
    last_read_return = 0;
    first_write = -1;
    max_reads_outstanding = reads_outstanding;
  endfunction

  function automatic bit next_ready();
    bit ready;
    case (ready_mode)
      1: ready = next_random() % 100 < 55;
      2: ready = !ready_last || (next_random() % 3 != 0);
      3: begin
        if (stall_left > 0) begin
          stall_left--;
          ready = 1'b0;
        end else if (next_random() % 400 == 0) begin
          stall_left = random_range(16, 300);
          ready = 1'b0;
        end else begin
          ready = next_random() % 16 != 0;
        end
      end
      default: ready = 1'b1;
    endcase
    ready_last = ready;
    return ready;
  endfunction

  // requests
  task automatic take_request();
    response_t response;
    longint offset;
    requests_total++;
    if (!window_open && l2_req_write)
      fail($sformatf("write to line 0x%0h with no build running", l2_req_addr));
    if (!window_open)
      fail($sformatf("read of line 0x%0h with no build running", l2_req_addr));
    response.write = l2_req_write;
    response.tag = l2_req_tag;
    response.due = cycle + random_range(latency_min, latency_max) - 1;
    if (!l2_req_write) begin
      offset = longint'(l2_req_addr) - longint'(box_line);
      if (offset < 0 || offset >= lines)
        fail($sformatf("read of line 0x%0h outside the cluster (0x%0h, %0d lines)",
                       l2_req_addr, box_line, lines));
      if (longint'(l2_req_tag) != offset)
        fail($sformatf("read of line offset %0d carries tag %0d", offset, l2_req_tag));
      if (read_by.exists(l2_req_addr) && read_by[l2_req_addr] == build_id)
        fail($sformatf("line offset %0d read twice in one build", offset));
      read_by[l2_req_addr] = build_id;
      response.data = memory[l2_req_addr];
      reads_seen++;
      reads_outstanding++;
      if (reads_outstanding > READ_LIMIT)
        fail($sformatf("%0d reads outstanding", reads_outstanding));
      if (reads_outstanding > max_reads_outstanding)
        max_reads_outstanding = reads_outstanding;
    end else begin
      offset = longint'(l2_req_addr) - longint'(node_line);
      if (offset < 0 || offset >= nodes)
        fail($sformatf("write to line 0x%0h outside the node range (0x%0h, %0d nodes)",
                       l2_req_addr, node_line, nodes));
      if (longint'(l2_req_tag) != offset)
        fail($sformatf("write of node %0d carries tag %0d", offset, l2_req_tag));
      if (written_by.exists(l2_req_addr) && written_by[l2_req_addr] == build_id)
        fail($sformatf("node %0d written twice in one build", offset));
      written_by[l2_req_addr] = build_id;
      memory[l2_req_addr] = l2_req_data;
      response.data = random_line();
      writes_seen++;
      writes_outstanding++;
      if (first_write < 0)
        first_write = cycle - window_start;
    end
    pending.push_back(response);
  endtask

  // choice of the next response
  function automatic int pick_response();
    int eligible [$];
    if (pending.size() == 0)
      return -1;
    if (!reorder)
      return pending[0].due <= cycle ? 0 : -1;
    for (int i = 0; i < pending.size(); i++)
      if (pending[i].due <= cycle)
        eligible.push_back(i);
    if (eligible.size() == 0)
      return -1;
    return eligible[next_random() % eligible.size()];
  endfunction

  always @(posedge clk) begin
    int choice;
    response_t response;

    // response handed over
    if (showing && l2_rsp_ready) begin
      showing = 1'b0;
      last_response = cycle;
      if (showing_read) begin
        reads_outstanding--;
        if (window_open)
          last_read_return = cycle - window_start;
      end else begin
        writes_outstanding--;
      end
      if (!window_open)
        stale_returned++;
    end

    // request held against ready
    if (checking && held && rst_n) begin
      if (!l2_req_valid)
        fail("request withdrawn while ready was low");
      if (l2_req_write !== held_write || l2_req_addr !== held_addr || l2_req_tag !== held_tag
          || (held_write && l2_req_data !== held_data))
        fail("request changed while ready was low");
    end
    held = checking && rst_n && l2_req_valid && !l2_req_ready;
    if (held)
      requests_held++;
    held_write = l2_req_write;
    held_addr = l2_req_addr;
    held_tag = l2_req_tag;
    held_data = l2_req_data;

    if (checking && l2_req_valid && l2_req_ready)
      take_request();

    // next response, held until taken
    if (!showing) begin
      choice = pick_response();
      if (choice >= 0) begin
        response = pending[choice];
        pending.delete(choice);
        showing = 1'b1;
        showing_read = !response.write;
        l2_rsp_valid <= 1'b1;
        l2_rsp_write <= response.write;
        l2_rsp_tag <= response.tag;
        l2_rsp_data <= response.data;
      end else begin
        l2_rsp_valid <= 1'b0;
        l2_rsp_write <= next_random() % 2 == 0;
        l2_rsp_tag <= next_random() % 2048;
        l2_rsp_data <= random_line();
      end
    end

    l2_req_ready <= next_ready();
    cycle <= cycle + 1;
  end

endmodule
