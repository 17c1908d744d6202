module bvh_fabric_if (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear_counts,
  input  logic         scan_en,
  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic         l2_req_write,
  output logic [33:0]  l2_req_addr,
  output logic [10:0]  l2_req_tag,
  output logic [511:0] l2_req_data,
  input  logic         l2_rsp_valid,
  output logic         l2_rsp_ready,
  input  logic         l2_rsp_write,
  input  logic [10:0]  l2_rsp_tag,
  input  logic [511:0] l2_rsp_data,
  input  logic         load_start,
  input  logic [33:0]  box_line,
  input  logic [11:0]  count,
  output logic         line_valid,
  output logic [9:0]   line_index,
  output logic [511:0] line_data,
  input  logic         line_ready,
  output logic         reads_done,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [33:0]  write_addr,
  input  logic [10:0]  write_tag,
  input  logic [511:0] write_data,
  output logic         writes_idle,
  output logic         drained,
  output logic         draining
);

  import bvh_pkg::*;

  localparam int READ_WINDOW = 64;

  logic reset_active;

  assign reset_active = !rst_n;

  // request handshake seen one cycle late
  logic ready_sampled;
  logic valid_before;
  logic write_before;
  logic request_loaded;
  logic request_accepted;

  always_ff @(posedge clk) begin
    ready_sampled <= l2_req_ready;
    valid_before <= l2_req_valid;
    write_before <= l2_req_write;
  end

  assign request_loaded = !valid_before || ready_sampled;
  assign request_accepted = valid_before && ready_sampled;

  // candidate request
  // The prefetch register always holds the previous candidate. When the
  // request registers took it at the last edge, a new request is offered,
  // otherwise the same one is offered again, so nothing here waits for ready.
  logic         prefetch_valid;
  logic         prefetch_write;
  logic [33:0]  prefetch_addr;
  logic [10:0]  prefetch_tag;
  logic [511:0] prefetch_data;
  logic         take_new;
  logic         issuing;
  logic         read_allowed;
  logic [9:0]   read_tag;
  logic [33:0]  read_addr;
  logic         candidate_valid;
  logic         candidate_write;
  logic [33:0]  candidate_addr;
  logic [10:0]  candidate_tag;
  logic [511:0] candidate_data;

  assign take_new = (l2_req_valid && request_loaded) || !prefetch_valid;

  always_comb begin
    if (!take_new) begin
      candidate_valid = prefetch_valid;
      candidate_write = prefetch_write;
      candidate_addr = prefetch_addr;
      candidate_tag = prefetch_tag;
    end else if (issuing) begin
      candidate_valid = read_allowed;
      candidate_write = 1'b0;
      candidate_addr = read_addr;
      candidate_tag = {1'b0, read_tag};
    end else begin
      candidate_valid = write_valid;
      candidate_write = 1'b1;
      candidate_addr = write_addr;
      candidate_tag = write_tag;
    end
  end

  assign candidate_data = take_new ? write_data : prefetch_data;
  assign write_ready = take_new && !issuing;

  // prefetch register
  logic write_taken;
  logic prefetch_data_gclk;

  assign write_taken = write_valid && write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefetch_valid <= 1'b0;
    else
      prefetch_valid <= candidate_valid;
    prefetch_write <= candidate_write;
    prefetch_addr <= candidate_addr;
    prefetch_tag <= candidate_tag;
  end

  bvh_clock_gate u_prefetch_data_gate (
    .clk          (clk),
    .enable       (write_taken),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (prefetch_data_gclk)
  );

  always_ff @(posedge prefetch_data_gclk) begin
    prefetch_data <= write_data;
  end

  // request pin registers
  // The raw ready pin drives these gate enables, so the registers hold or
  // advance at exactly the edge at which the fabric samples ready.
  logic request_enable;
  logic request_gclk;

  assign request_enable = !l2_req_valid || l2_req_ready;

  bvh_clock_gate u_request_gate (
    .clk          (clk),
    .enable       (request_enable),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (request_gclk)
  );

  always_ff @(posedge request_gclk) begin
    if (!rst_n)
      l2_req_valid <= 1'b0;
    else
      l2_req_valid <= candidate_valid;
    l2_req_write <= candidate_write;
    l2_req_addr <= candidate_addr;
    l2_req_tag <= candidate_tag;
  end

  // request data, one gate a 64-bit slice
  // The write decode of the candidate is too deep for a gate enable, so it
  // selects the load behind gates on the ready term alone. The load also
  // takes the reset, as a gate on the write would.
  logic request_data_load;

  assign request_data_load = (candidate_valid && candidate_write) || reset_active;

  for (genvar i = 0; i < 8; i++) begin : g_data_slice
    logic data_gclk;

    bvh_clock_gate u_gate (
      .clk          (clk),
      .enable       (request_enable),
      .reset_active (reset_active),
      .scan_en      (scan_en),
      .gclk         (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      if (request_data_load)
        l2_req_data[64 * i +: 64] <= candidate_data[64 * i +: 64];
    end
  end

  // response pin registers
  logic        response_valid_q;
  logic        response_write_q;
  logic [10:0] response_tag_q;
  logic        response_taken;
  logic        response_accepted;
  logic        response_data_enable;
  logic        response_data_gclk;
  logic [6:0]  read_count;
  logic [10:0] write_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_rsp_ready <= 1'b0;
    else
      l2_rsp_ready <= 1'b1;
    response_taken <= l2_rsp_ready;
    response_valid_q <= l2_rsp_valid;
    response_write_q <= l2_rsp_write;
    response_tag_q <= l2_rsp_tag;
  end

  assign response_accepted = response_valid_q && response_taken;
  assign response_data_enable = (read_count != 7'd0) || (request_accepted && !write_before);

  bvh_clock_gate u_response_data_gate (
    .clk          (clk),
    .enable       (response_data_enable),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (response_data_gclk)
  );

  always_ff @(posedge response_data_gclk) begin
    line_data <= l2_rsp_data;
  end

  // outstanding traffic
  // Only a reset of both domains clears these counts. They go on counting
  // through a core reset, so traffic of an aborted build is drained.
  logic read_sent;
  logic write_sent;
  logic read_back;
  logic write_back;

  assign read_sent = request_accepted && !write_before;
  assign write_sent = request_accepted && write_before;
  assign read_back = response_accepted && !response_write_q;
  assign write_back = response_accepted && response_write_q;

  always_ff @(posedge clk) begin
    if (clear_counts) begin
      read_count <= '0;
      write_count <= '0;
    end else begin
      read_count <= read_count + 7'(read_sent) - 7'(read_back);
      write_count <= write_count + 11'(write_sent) - 11'(write_back);
    end
  end

  // drain after a core reset
  logic stale;
  logic quiet;

  assign quiet = (read_count == 7'd0) && (write_count == 11'd0) && !request_accepted
                 && !l2_req_valid && !prefetch_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stale <= 1'b1;
    else if (quiet)
      stale <= 1'b0;
  end

  assign drained = quiet;
  assign draining = stale && !quiet;
  assign writes_idle = (write_count == 11'd0) && !write_sent && !(l2_req_valid && l2_req_write)
                       && !(prefetch_valid && prefetch_write);

  // lines to the distributor
  assign line_valid = read_back && !stale && !response_tag_q[10];
  assign line_index = response_tag_q[9:0];

  // load reads
  logic [9:0]  last_tag;
  logic [9:0]  line_total;
  logic [6:0]  reads_in_flight;
  logic        read_issue;
  logic        header_pending;
  logic        window_full;

  assign line_total = 10'((13'(count) * 13'd3 + 13'd7) >> 3);
  assign header_pending = (read_tag == 10'd1) && (reads_in_flight != 7'd0);
  assign window_full = reads_in_flight == 7'(READ_WINDOW);
  assign read_allowed = line_valid || !(header_pending || window_full);
  assign read_issue = take_new && issuing && read_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      reads_in_flight <= '0;
    end else begin
      if (load_start)
        issuing <= 1'b1;
      else if (read_issue && read_tag == last_tag)
        issuing <= 1'b0;
      reads_in_flight <= reads_in_flight + 7'(read_issue) - 7'(line_valid);
    end
  end

  // The address increment is written as a lookahead over the lower bits,
  // because a plain adder is mapped to a carry chain behind the issue enable.
  logic [33:0] read_addr_next;

  always_comb begin
    for (int b = 0; b < 34; b++)
      read_addr_next[b] = read_addr[b] ^ (&(read_addr | ~((34'd1 << b) - 34'd1)));
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      read_tag <= '0;
      read_addr <= box_line;
      last_tag <= line_total;
    end else if (read_issue) begin
      read_tag <= read_tag + 10'd1;
      read_addr <= read_addr_next;
    end
  end

  assign reads_done = !issuing && (reads_in_flight == 7'd0);

  // assertions hold from the first reset on, not from power-up
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // the distributor takes a line in every cycle
  always @(posedge clk) begin
    if (rst_n && reset_seen && line_valid)
      assert (line_ready);
  end

endmodule
