module bvh_tb_ring (
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  localparam int ANSWER_TIMEOUT = 256;

  logic [7:0]  outgoing [$];
  logic [7:0]  answer [$];
  bit          expecting = 1'b0;
  bit          checking = 1'b0;
  int          reset_hold = 1000000;
  int          resets = 0;
  bit          stray_pending = 1'b0;
  logic [7:0]  stray_byte = '0;
  logic [7:0]  held_bytes [$];
  int          accesses = 0;
  int          answer_bytes = 0;
  longint      ring_cycle = 0;
  logic [31:0] random_state = 32'h2545_f491;

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void seed(input logic [31:0] value);
    random_state = value ^ 32'h2545_f491;
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: ring cycle %0d: %s", ring_cycle, message);
    $finish;
  endtask

  // Pins change only here. Queued bytes wait while the reset is held and
  // the first one goes out on the edge that releases it.
  always @(posedge ring_clk) begin
    bit held;
    ring_cycle <= ring_cycle + 1;
    held = reset_hold > 0;
    if (held) begin
      if (ring_rst_n) begin
        resets++;
        outgoing.delete();
      end
      reset_hold--;
      ring_rst_n <= 1'b0;
    end else begin
      ring_rst_n <= 1'b1;
    end

    if (stray_pending) begin
      stray_pending = 1'b0;
      ring_in_valid <= 1'b1;
      ring_in_data <= stray_byte;
    end else if (held && reset_hold < held_bytes.size()) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= held_bytes.pop_front();
    end else if (!held && outgoing.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= outgoing.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= next_random();
    end

    // answer bytes
    if (!ring_rst_n) begin
      answer.delete();
    end else if (checking && ring_out_valid) begin
      if (!expecting)
        fail($sformatf("byte 0x%02h sent with no access in progress", ring_out_data));
      answer.push_back(ring_out_data);
      answer_bytes++;
    end
  end

  // Assert ring_rst_n for a number of ring cycles. The call returns before
  // the reset ends, and an access that follows sends its first byte in the
  // first cycle after it.
  task automatic reset(input int length);
    reset_hold = length;
    while (reset_hold > 2)
      @(posedge ring_clk);
  endtask

  // Bytes queued here go out on the last edges of the next reset, the last
  // one sampled on the final edge with ring_rst_n low.
  task automatic reset_with_bytes(input int length, input logic [7:0] bytes [$]);
    held_bytes = bytes;
    reset(length);
  endtask

  task automatic send_stray(input logic [7:0] value);
    stray_byte = value;
    stray_pending = 1'b1;
  endtask

  // Accesses are served one at a time by the process below.
  bit          request_write = 1'b0;
  logic [6:0]  request_address = '0;
  logic [31:0] request_data = '0;
  int          requests_issued = 0;
  int          requests_served = 0;
  logic [7:0]  result_status = '0;
  logic [31:0] result_data = '0;
  bit          result_aborted = 1'b0;

  task automatic access(input logic write, input logic [6:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data,
                        output bit aborted);
    request_write = write;
    request_address = address;
    request_data = data;
    requests_issued++;
    while (requests_served != requests_issued)
      @(posedge ring_clk);
    status = result_status;
    read_data = result_data;
    aborted = result_aborted;
  endtask

  // One frame and its answer. The access is aborted when a ring reset
  // starts before the answer is complete.
  initial begin
    int start_resets;
    int waited;
    int wanted;
    logic [7:0] bytes [$];
    forever begin
      while (requests_served == requests_issued)
        @(posedge ring_clk);
      result_status = 8'hff;
      result_data = '0;
      result_aborted = 1'b0;
      bytes.delete();
      if (answer.size() != 0)
        fail("answer bytes left over before an access");
      start_resets = resets;
      expecting = 1'b1;
      accesses++;

      outgoing.push_back({request_write, request_address});
      for (int i = 0; i < 4 && request_write; i++)
        outgoing.push_back(request_data[8*i +: 8]);

      waited = 0;
      wanted = 1;
      while (bytes.size() < wanted && !result_aborted) begin
        @(posedge ring_clk);
        if (resets != start_resets) begin
          result_aborted = 1'b1;
        end
        while (answer.size() != 0 && bytes.size() < wanted) begin
          bytes.push_back(answer.pop_front());
          if (bytes.size() == 1) begin
            result_status = bytes[0];
            if (result_status != 8'h00 && result_status != 8'h01)
              fail($sformatf("status byte 0x%02h", result_status));
            if (result_status == 8'h00 && !request_write)
              wanted = 5;
          end
        end
        waited++;
        if (waited > ANSWER_TIMEOUT)
          fail($sformatf("no answer to the access of 0x%02h (%s)", request_address,
                         request_write ? "write" : "read"));
      end

      if (!result_aborted) begin
        for (int i = 0; i < 4 && wanted == 5; i++)
          result_data[8*i +: 8] = bytes[i+1];

        // a few idle cycles catch surplus answer bytes
        repeat (4) @(posedge ring_clk);
        if (answer.size() != 0)
          fail($sformatf("%0d surplus answer bytes", answer.size()));
      end
      expecting = 1'b0;
      requests_served++;
    end
  end

  task automatic read(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] status;
    bit aborted;
    access(1'b0, address, '0, status, value, aborted);
    if (aborted)
      fail($sformatf("read of 0x%02h cut by a ring reset", address));
    if (status != 8'h00)
      fail($sformatf("read of 0x%02h refused", address));
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] value);
    logic [7:0] status;
    logic [31:0] unused;
    bit aborted;
    access(1'b1, address, value, status, unused, aborted);
    if (aborted)
      fail($sformatf("write of 0x%02h cut by a ring reset", address));
    if (status != 8'h00)
      fail($sformatf("write of 0x%02h refused", address));
  endtask

endmodule
