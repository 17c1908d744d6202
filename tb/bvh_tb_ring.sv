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

  // Cycles count the ring_clk cycle in which a byte is on the pins. Bytes
  // in follow_bytes go out from the cycle after the last byte of the next
  // answer.
  logic [7:0]  follow_bytes [$];
  int          frame_left = 0;
  bit          frame_write = 1'b0;
  int          commands_sent = 0;
  longint      command_cycle = -1;
  int          answer_position = 0;
  int          answer_length = 1;
  longint      status_cycle = -1;
  longint      last_answer_cycle = -1;
  longint      follow_answer_end = -1;
  longint      stray_cycle = -1;
  longint      stray_sent_cycle = -1;
  int          stray_command_offset = 0;
  int          stray_answer_position = 0;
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

  // Pins change only here. Answer bytes are taken first, so that a byte
  // that depends on them goes out on the same edge. Queued bytes wait while
  // the reset is held and the first one goes out on the edge that releases
  // it.
  always @(posedge ring_clk) begin
    bit held;
    logic [7:0] value;
    ring_cycle <= ring_cycle + 1;

    // answer bytes
    if (!ring_rst_n) begin
      answer.delete();
      answer_position = 0;
    end else if (checking && ring_out_valid) begin
      if (!expecting)
        fail($sformatf("byte 0x%02h sent with no access in progress", ring_out_data));
      answer.push_back(ring_out_data);
      answer_bytes++;
      answer_position++;
      if (answer_position == 1) begin
        status_cycle = ring_cycle - 1;
        answer_length = ring_out_data == 8'h00 && !frame_write ? 5 : 1;
        if (stray_answer_position > 1)
          stray_cycle = status_cycle + stray_answer_position - 1;
        stray_answer_position = 0;
      end
      if (answer_position == answer_length) begin
        last_answer_cycle = ring_cycle - 1;
        answer_position = 0;
        if (follow_bytes.size() != 0)
          follow_answer_end = last_answer_cycle;
        while (follow_bytes.size() != 0)
          outgoing.push_back(follow_bytes.pop_front());
      end
    end

    held = reset_hold > 0;
    if (held) begin
      if (ring_rst_n) begin
        resets++;
        outgoing.delete();
        frame_left = 0;
      end
      reset_hold--;
      ring_rst_n <= 1'b0;
    end else begin
      ring_rst_n <= 1'b1;
    end

    if (stray_pending || ring_cycle == stray_cycle) begin
      stray_pending = 1'b0;
      stray_cycle = -1;
      stray_sent_cycle = ring_cycle;
      ring_in_valid <= 1'b1;
      ring_in_data <= stray_byte;
    end else if (held && reset_hold < held_bytes.size()) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= held_bytes.pop_front();
    end else if (!held && outgoing.size() != 0) begin
      value = outgoing.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data <= value;
      if (frame_left == 0) begin
        commands_sent++;
        command_cycle = ring_cycle;
        frame_write = value[7];
        frame_left = value[7] ? 4 : 0;
        if (stray_command_offset > 0)
          stray_cycle = ring_cycle + stray_command_offset;
        stray_command_offset = 0;
      end else begin
        frame_left--;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= next_random();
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

  // A stray byte a number of cycles after the command byte of the next
  // frame, or in the cycle of one of its answer bytes (position 2 to 5).
  task automatic stray_after_command(input logic [7:0] value, input int cycles);
    stray_byte = value;
    stray_command_offset = cycles;
  endtask

  task automatic stray_in_answer(input logic [7:0] value, input int position);
    stray_byte = value;
    stray_answer_position = position;
  endtask

  // Accesses are served one at a time by the process below. An access
  // may carry a second frame, sent in the first cycle after the last byte
  // of the first frame's answer.
  bit          request_write = 1'b0;
  logic [6:0]  request_address = '0;
  logic [31:0] request_data = '0;
  bit          request_paired = 1'b0;
  bit          second_write = 1'b0;
  logic [6:0]  second_address = '0;
  logic [31:0] second_data = '0;
  int          requests_issued = 0;
  int          requests_served = 0;
  logic [7:0]  result_status = '0;
  logic [31:0] result_data = '0;
  bit          result_aborted = 1'b0;
  logic [7:0]  second_status = '0;
  logic [31:0] second_result = '0;

  task automatic access(input logic write, input logic [6:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] read_data,
                        output bit aborted);
    request_write = write;
    request_address = address;
    request_data = data;
    request_paired = 1'b0;
    requests_issued++;
    while (requests_served != requests_issued)
      @(posedge ring_clk);
    status = result_status;
    read_data = result_data;
    aborted = result_aborted;
  endtask

  // Two accesses, the second frame right after the first answer. A ring
  // reset is not expected.
  task automatic access_pair(input logic first_write, input logic [6:0] first_address,
                             input logic [31:0] first_data, input logic write,
                             input logic [6:0] address, input logic [31:0] data,
                             output logic [7:0] first_status, output logic [31:0] first_read,
                             output logic [7:0] status, output logic [31:0] read_data);
    request_write = first_write;
    request_address = first_address;
    request_data = first_data;
    request_paired = 1'b1;
    second_write = write;
    second_address = address;
    second_data = data;
    requests_issued++;
    while (requests_served != requests_issued)
      @(posedge ring_clk);
    if (result_aborted)
      fail("frame pair cut by a ring reset");
    first_status = result_status;
    first_read = result_data;
    status = second_status;
    read_data = second_result;
  endtask

  function automatic void queue_frame(ref logic [7:0] bytes [$], input logic write,
                                      input logic [6:0] address, input logic [31:0] data);
    bytes.push_back({write, address});
    for (int i = 0; i < 4 && write; i++)
      bytes.push_back(data[8*i +: 8]);
  endfunction

  // One answer. It is aborted when a ring reset starts before it is
  // complete.
  task automatic collect(input logic write, input logic [6:0] address, input int start_resets,
                         output logic [7:0] status, output logic [31:0] read_data,
                         output bit aborted);
    logic [7:0] bytes [$];
    int waited;
    int wanted;
    status = 8'hff;
    read_data = '0;
    aborted = 1'b0;
    waited = 0;
    wanted = 1;
    while (bytes.size() < wanted && !aborted) begin
      @(posedge ring_clk);
      if (resets != start_resets)
        aborted = 1'b1;
      while (answer.size() != 0 && bytes.size() < wanted) begin
        bytes.push_back(answer.pop_front());
        if (bytes.size() == 1) begin
          status = bytes[0];
          if (status != 8'h00 && status != 8'h01)
            fail($sformatf("status byte 0x%02h", status));
          if (status == 8'h00 && !write)
            wanted = 5;
        end
      end
      waited++;
      if (waited > ANSWER_TIMEOUT && write)
        fail($sformatf("no answer to the write of 0x%02h", address));
      if (waited > ANSWER_TIMEOUT)
        fail($sformatf("no answer to the read of 0x%02h", address));
    end
    for (int i = 0; i < 4 && wanted == 5 && !aborted; i++)
      read_data[8*i +: 8] = bytes[i+1];
  endtask

  initial begin
    int start_resets;
    forever begin
      while (requests_served == requests_issued)
        @(posedge ring_clk);
      if (answer.size() != 0)
        fail("answer bytes left over before an access");
      start_resets = resets;
      expecting = 1'b1;
      accesses++;

      queue_frame(outgoing, request_write, request_address, request_data);
      if (request_paired) begin
        accesses++;
        queue_frame(follow_bytes, second_write, second_address, second_data);
      end
      collect(request_write, request_address, start_resets, result_status, result_data,
              result_aborted);
      if (request_paired && !result_aborted)
        collect(second_write, second_address, start_resets, second_status, second_result,
                result_aborted);
      follow_bytes.delete();

      if (!result_aborted) begin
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
