module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifndef RESET_CYCLES
  `define RESET_CYCLES 10
`endif

  localparam int RESET_CYCLES = `RESET_CYCLES;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 200;
  localparam int BUILD_TIMEOUT = 3000;
  localparam int LATENCY = 24;
  localparam int FIFO_DEPTH = 128;
  localparam int REPORT_LIMIT = 10;
  localparam logic [33:0] BOX_LINE = 34'h0_0001_0000;
  localparam logic [33:0] NODE_LINE = 34'h0_0002_0000;
  localparam logic [31:0] ID_VALUE = 32'h464C_5842;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_desc = '0;
  logic         cmd_done;
  logic         l2_req_valid;
  logic         l2_req_ready = 1'b1;
  logic         l2_req_write;
  logic [33:0]  l2_req_addr;
  logic [10:0]  l2_req_tag;
  logic [511:0] l2_req_data;
  logic         l2_rsp_valid = 1'b0;
  logic         l2_rsp_ready;
  logic         l2_rsp_write = 1'b0;
  logic [10:0]  l2_rsp_tag = '0;
  logic [511:0] l2_rsp_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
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

  // clocks
  always #0.5 clk = ~clk;

  // The ring clock runs 0.1% slow so that its edges drift across the core clock.
  initial begin
    #0.3;
    forever #2.002 ring_clk = ~ring_clk;
  end

  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // results
  int  unknowns = 0;
  int  first_unknown = -1;
  int  last_unknown = -1;
  int  errors = 0;
  bit  core_checking = 1'b0;
  bit  ring_checking = 1'b0;

  task automatic unknown(input string domain, input int cycle, input string name);
    if (unknowns < REPORT_LIMIT)
      $display("unknown %s at %s cycle %0d", name, domain, cycle);
    if (first_unknown < 0)
      first_unknown = core_cycle;
    last_unknown = core_cycle;
    unknowns++;
  endtask

  task automatic error(input string message);
    $display("error at core cycle %0d: %s", core_cycle, message);
    errors++;
  endtask

  // Each domain is checked from the first edge after its own reset pin is
  // released, since the other pin may still be low.
  always @(posedge clk) begin
    if (core_checking) begin
      if ($isunknown(cmd_ready))
        unknown("core", core_cycle, "cmd_ready");
      if ($isunknown(cmd_done))
        unknown("core", core_cycle, "cmd_done");
      if ($isunknown(l2_req_valid))
        unknown("core", core_cycle, "l2_req_valid");
      if ($isunknown(l2_rsp_ready))
        unknown("core", core_cycle, "l2_rsp_ready");

      // Icarus 13 gives 1 for $isunknown of any concatenation, so every
      // signal is tested alone.
      if (l2_req_valid === 1'b1) begin
        if ($isunknown(l2_req_write))
          unknown("core", core_cycle, "l2_req_write");
        if ($isunknown(l2_req_addr))
          unknown("core", core_cycle, "l2_req_addr");
        if ($isunknown(l2_req_tag))
          unknown("core", core_cycle, "l2_req_tag");
        if (l2_req_write === 1'b1 && $isunknown(l2_req_data))
          unknown("core", core_cycle, "l2_req_data");
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown(ring_out_valid))
        unknown("ring", ring_cycle, "ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        unknown("ring", ring_cycle, "ring_out_data");
    end
  end

  // resets, each held for its own clock's cycles
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_checking = 1'b1;
  end

  // cluster image and its summary line
  logic [511:0] image [0:2];
  logic [511:0] expected [0:2];
  int           lines;
  int           nodes;
  string        case_dir = "tests/cases";

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    $readmemh({case_dir, "/small_5.exp"}, expected);
    $readmemh({case_dir, "/small_5.mem"}, image);
    lines = int'(expected[0][63:32]);
    nodes = int'(expected[0][23:12]);
    if ($isunknown(expected[0][63:0]) || lines != 3 || $isunknown(image[2])) begin
      $display("FOUR-STATE FAIL: cannot read small_5 from %s", case_dir);
      $finish;
    end
  end

  // L2 responder, in order at a fixed latency
  logic         pending_write [0:FIFO_DEPTH-1];
  logic [10:0]  pending_tag [0:FIFO_DEPTH-1];
  logic [511:0] pending_data [0:FIFO_DEPTH-1];
  int           pending_due [0:FIFO_DEPTH-1];
  int           head = 0;
  int           tail = 0;
  int           reads = 0;
  int           writes = 0;
  int           acknowledged = 0;

  always @(posedge clk) begin
    longint offset;
    int     next_head;

    next_head = head;
    if (l2_rsp_valid && l2_rsp_ready === 1'b1) begin
      if (l2_rsp_write)
        acknowledged++;
      next_head = (head + 1) % FIFO_DEPTH;
    end

    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      pending_write[tail] = l2_req_write;
      pending_tag[tail] = l2_req_tag;
      pending_due[tail] = core_cycle + LATENCY;
      pending_data[tail] = '0;
      if (l2_req_write === 1'b1) begin
        offset = longint'(l2_req_addr) - longint'(NODE_LINE);
        if (offset < 0 || offset >= nodes)
          error($sformatf("write to line 0x%0h outside the node range", l2_req_addr));
        writes++;
      end else begin
        offset = longint'(l2_req_addr) - longint'(BOX_LINE);
        if (offset < 0 || offset >= lines)
          error($sformatf("read of line 0x%0h outside the cluster", l2_req_addr));
        else
          pending_data[tail] = image[offset];
        reads++;
      end
      tail = (tail + 1) % FIFO_DEPTH;
      if (tail == next_head)
        error("responder queue overflow");
    end

    head = next_head;
    if (head != tail && pending_due[head] <= core_cycle) begin
      l2_rsp_valid <= 1'b1;
      l2_rsp_write <= pending_write[head];
      l2_rsp_tag <= pending_tag[head];
      l2_rsp_data <= pending_data[head];
    end else begin
      l2_rsp_valid <= 1'b0;
    end
  end

  // ring answer bytes
  logic [7:0] answer [0:4];
  int         answer_bytes = 0;

  always @(posedge ring_clk)
    if (ring_checking && ring_out_valid === 1'b1) begin
      if (answer_bytes < 5)
        answer[answer_bytes] = ring_out_data;
      answer_bytes++;
    end

  task automatic finish_run(input string reason);
    if (reason != "")
      error(reason);
    if (unknowns > 0)
      $display("FOUR-STATE FAIL: %0d unknown samples after reset, core cycles %0d to %0d, reset of %0d cycles",
               unknowns, first_unknown, last_unknown, RESET_CYCLES);
    else if (errors > 0)
      $display("FOUR-STATE FAIL: %0d bench errors", errors);
    else
      $display("FOUR-STATE PASS: no unknown control output in %0d core cycles after a reset of %0d cycles",
               core_cycle, RESET_CYCLES);
    $finish;
  endtask

  // sequence
  int dones = 0;
  int wait_cycles;

  always @(posedge clk)
    if (cmd_done === 1'b1)
      dones++;

  initial begin
    wait (core_checking && ring_checking);

    // idle
    repeat (IDLE_CYCLES) @(posedge clk);

    // ID read over the ring
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= 8'h00;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (40) @(posedge ring_clk);
    if (answer_bytes != 5 || answer[0] !== 8'h00 || {answer[4], answer[3], answer[2], answer[1]} !== ID_VALUE)
      error($sformatf("ID read gave %0d bytes, status 0x%h, value 0x%h", answer_bytes, answer[0],
                      {answer[4], answer[3], answer[2], answer[1]}));

    // one small build
    wait_cycles = 0;
    while (cmd_ready !== 1'b1 && wait_cycles < BUILD_TIMEOUT) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (cmd_ready !== 1'b1)
      finish_run("cmd_ready never rose");
    cmd_valid <= 1'b1;
    cmd_desc <= {48'h0, expected[0][11:0], NODE_LINE, BOX_LINE};
    @(posedge clk);
    cmd_valid <= 1'b0;
    cmd_desc <= '0;

    wait_cycles = 0;
    while (dones == 0 && wait_cycles < BUILD_TIMEOUT) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (dones == 0)
      error("no cmd_done from the build");
    else
      $display("build done after %0d cycles: %0d reads, %0d node writes", wait_cycles, reads, writes);
    if (reads != lines || writes != nodes || acknowledged != nodes)
      error($sformatf("%0d reads, %0d writes and %0d acknowledgements for %0d lines and %0d nodes",
                      reads, writes, acknowledged, lines, nodes));

    repeat (TAIL_CYCLES) @(posedge clk);
    if (dones != 1)
      error($sformatf("%0d cmd_done pulses", dones));
    finish_run("");
  end

endmodule
