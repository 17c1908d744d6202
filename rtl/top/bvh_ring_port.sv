module bvh_ring_port
  import bvh_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        refusing,
  output logic        refusal_seen,
  output logic        ring_resetting,
  input  logic [31:0] response_data
);

  localparam logic [7:0] STATUS_DONE = 8'h00;
  localparam logic [7:0] STATUS_REFUSED = 8'h01;

  typedef enum logic [2:0] {
    FRAME_COMMAND,
    FRAME_DATA,
    ACCESS_START,
    ACCESS_WAIT,
    ANSWER,
    DRAIN
  } state_t;

  // reset and handshake synchronisers
  logic reset_sync_n;
  logic ring_reset;
  logic acknowledge_seen;
  logic refusing_seen;

  bvh_sync u_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (reset_sync_n)
  );

  assign ring_reset = ~reset_sync_n;

  bvh_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  bvh_sync u_refusing_sync (
    .clk (ring_clk),
    .d   (refusing),
    .q   (refusing_seen)
  );

  // echo of the refusal, and the reset that stands in for it
  always_ff @(posedge ring_clk) begin
    refusal_seen <= refusing_seen & ~ring_reset;
    ring_resetting <= ring_reset;
  end

  // input bytes are delayed by the depth of the reset synchroniser, so a
  // byte is dropped exactly when ring_rst_n was low at the edge that took it
  logic       pin_valid;
  logic [7:0] pin_data;
  logic       byte_valid;
  logic [7:0] byte_data;

  always_ff @(posedge ring_clk) begin
    pin_valid <= ring_in_valid;
    pin_data <= ring_in_data;
    byte_valid <= pin_valid;
    byte_data <= pin_data;
  end

  // frame and access sequence
  state_t      state;
  logic        core_was_reset;
  logic        refuse;
  logic [1:0]  data_count;
  logic [2:0]  answer_count;
  logic        answer_load;
  logic [39:0] answer_next;
  logic        take_command;
  logic        take_data;

  assign take_command = ~ring_reset & (state == FRAME_COMMAND) & byte_valid;
  assign take_data = ~ring_reset & (state == FRAME_DATA) & byte_valid;

  // A core reset seen at any time during a frame refuses the access, even
  // when the reset has ended before the frame is complete.
  assign refuse = core_was_reset | refusing_seen;

  always_ff @(posedge ring_clk) begin
    if (state == FRAME_COMMAND)
      core_was_reset <= refusing_seen;
    else
      core_was_reset <= core_was_reset | refusing_seen;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      state <= FRAME_COMMAND;
      data_count <= '0;
      answer_count <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        FRAME_COMMAND: begin
          data_count <= '0;
          if (byte_valid && byte_data[7])
            state <= FRAME_DATA;
          else if (byte_valid)
            state <= ACCESS_START;
        end
        FRAME_DATA: begin
          if (byte_valid) begin
            data_count <= data_count + 1'b1;
            if (data_count == 2'd3)
              state <= ACCESS_START;
          end
        end
        ACCESS_START: begin
          if (refuse) begin
            answer_count <= 3'd1;
            state <= ANSWER;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (refuse || acknowledge_seen) begin
            request <= 1'b0;
            answer_count <= (refuse || request_write) ? 3'd1 : 3'd5;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          answer_count <= answer_count - 1'b1;
          if (answer_count == 3'd1) begin
            answer_count <= 3'd3;
            state <= DRAIN;
          end
        end
        // An access lasts through the ring cycle of its last answer byte.
        // Bytes reach the state machine two edges after the pin and the
        // answer leaves one edge after it, so bytes sampled up to that
        // cycle arrive in the three cycles after the last answer byte is
        // launched, and are dropped here.
        DRAIN: begin
          answer_count <= answer_count - 1'b1;
          if (answer_count == 3'd1)
            state <= FRAME_COMMAND;
        end
        default: begin
          state <= FRAME_COMMAND;
        end
      endcase
    end
  end

  // frame registers, held while the core may sample them
  always_ff @(posedge ring_clk) begin
    if (take_command) begin
      request_write <= byte_data[7];
      request_address <= byte_data[6:0];
    end
    // write at constant positions, because yosys lowers a variable
    // part-select write to a negative part-select base that verilator misreads
    for (int i = 0; i < 4; i++)
      if (take_data && data_count == 2'(i))
        request_data[8*i +: 8] <= byte_data;
  end

  // answer bytes
  logic        answer_clk;
  logic [39:0] answer;

  always_comb begin
    answer_load = 1'b0;
    answer_next = {32'h0, STATUS_REFUSED};
    if (state == ACCESS_START && refuse) begin
      answer_load = 1'b1;
    end
    if (state == ACCESS_WAIT && (refuse || acknowledge_seen)) begin
      answer_load = 1'b1;
      if (!refuse)
        answer_next = {response_data, STATUS_DONE};
    end
  end

  bvh_clock_gate u_answer_gate (
    .clk          (ring_clk),
    .enable       (answer_load | (state == ANSWER)),
    .reset_active (ring_reset),
    .scan_en      (scan_en),
    .gclk         (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (answer_load)
      answer <= answer_next;
    else
      answer <= answer >> 8;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset || state != ANSWER) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= 1'b1;
      ring_out_data <= answer[7:0];
    end
  end

endmodule
