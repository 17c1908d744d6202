module bvh_sort_bank
  import bvh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   lane,
  input  logic [2:0]   phase,
  input  logic         start,
  input  logic [2:0]   pass,
  input  logic [11:0]  count,
  input  logic [1:0]   credit,
  input  logic         load_valid,
  input  logic [8:0]   load_position,
  input  logic [112:0] load_record,
  input  logic [1:0]   in_valid,
  input  logic [225:0] in_record,
  input  logic [15:0]  in_address,
  output logic         out_valid,
  output logic [123:0] out_data,
  output logic         hist_valid,
  output logic [9:0]   hist_count,
  input  logic         offs_valid,
  input  logic [10:0]  offs_value,
  input  logic         leaf_read,
  input  logic [8:0]   leaf_position,
  output logic [112:0] leaf_record,
  output logic         done,
  output logic         idle
);

  localparam int KEY_DIGITS = PASSES * DIGIT_WIDTH;

  logic load_start;
  logic hist_start;
  logic scatter_start;

  assign load_start = start & (phase == PHASE_LOAD);
  assign hist_start = start & (phase == PHASE_HIST);
  assign scatter_start = start & (phase == PHASE_SCATTER);

  // pass state, with the digits of the pass and of the next one as one-hot
  // selects
  logic [PASSES-1:0] read_digit;
  logic [PASSES-1:0] write_digit;
  logic pass_active;
  logic count_next;
  logic read_pair;
  logic write_pair;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_active <= 1'b0;
    else if (start)
      pass_active <= scatter_start;
  end

  always_ff @(posedge clk) begin
    if (scatter_start) begin
      read_pair <= pass[0];
      read_digit <= PASSES'(1) << pass;
      write_digit <= PASSES'(2) << pass;
    end
  end

  assign write_pair = ~read_pair;
  assign count_next = |write_digit;

  function automatic logic [DIGIT_WIDTH-1:0] key_digit(input logic [KEY_WIDTH-1:0] key, input logic [PASSES-1:0] select);
    logic [KEY_DIGITS-1:0] digits;
    digits = KEY_DIGITS'(key);
    key_digit = '0;
    for (int digit = 0; digit < PASSES; digit++)
      key_digit = key_digit | (digits[digit*DIGIT_WIDTH +: DIGIT_WIDTH] & {DIGIT_WIDTH{select[digit]}});
  endfunction

  // records of this lane in the pass
  logic signed [12:0] lane_excess;
  logic [9:0] pass_records;

  assign lane_excess = $signed({1'b0, count}) - $signed({2'b0, lane, 9'b0});

  assign pass_records = (pass == 3'd0) ? 10'(({1'b0, count} + 13'd3 - {11'b0, lane}) >> 2)
    : (lane_excess <= 0) ? 10'd0
    : (lane_excess >= 13'sd512) ? 10'd512
    : lane_excess[9:0];

  // read sequencing
  logic reading;
  logic [9:0] remaining;
  logic [8:0] read_position;
  logic [2:0] credits;
  logic read_fire;

  assign read_fire = reading & ((credits != 3'd0) | (credit != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (scatter_start) begin
      reading <= pass_records != 10'd0;
    end else if (read_fire) begin
      reading <= remaining != 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scatter_start) begin
      remaining <= pass_records;
      read_position <= '0;
      credits <= 3'(QUEUE_DEPTH);
    end else begin
      if (read_fire) begin
        remaining <= remaining - 10'd1;
        read_position <= read_position + 9'd1;
      end
      credits <= credits + {1'b0, credit} - {2'b0, read_fire};
    end
  end

  // sort SRAMs
  logic [3:0] read_strobe;
  logic [1:0] read_select;
  logic [127:0] sram_data [4];
  logic [127:0] selected_data;

  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    localparam bit PAIR = sram[1];
    localparam bit SIDE = sram[0];

    logic load_write;
    logic scatter_read;
    logic scatter_write;
    logic leaf_access;
    logic ce;
    logic we;
    logic [7:0] addr;
    logic [127:0] wdata;

    assign load_write = (PAIR == 1'b0) & load_valid & (load_position[0] == SIDE);
    assign scatter_read = read_fire & (read_pair == PAIR) & (read_position[0] == SIDE);
    assign scatter_write = in_valid[SIDE] & (write_pair == PAIR);
    assign leaf_access = (PAIR == 1'(FINAL_PAIR)) & leaf_read & (leaf_position[0] == SIDE);
    assign read_strobe[sram] = scatter_read | leaf_access;

    assign ce = load_write | scatter_write | scatter_read | leaf_access;
    assign we = load_write | scatter_write;

    assign addr = load_write ? load_position[8:1]
      : scatter_write ? in_address[8*SIDE +: 8]
      : scatter_read ? read_position[8:1]
      : leaf_position[8:1];

    assign wdata = load_write ? {15'b0, load_record} : {15'b0, in_record[113*SIDE +: 113]};

    bvh_sram_256x128 u_sort (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (sram_data[sram])
    );
  end

  // read data follows the last read of any kind
  always_ff @(posedge clk) begin
    if (read_strobe[0])
      read_select <= 2'd0;
    else if (read_strobe[1])
      read_select <= 2'd1;
    else if (read_strobe[2])
      read_select <= 2'd2;
    else if (read_strobe[3])
      read_select <= 2'd3;
  end

  assign selected_data = sram_data[read_select];
  assign leaf_record = selected_data[112:0];

  // read data register
  logic data_valid;
  logic record_valid;
  logic [112:0] record;
  logic [DIGITS-1:0] record_digit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      data_valid <= read_fire;
      record_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    record <= selected_data[112:0];
    record_digit <= DIGITS'(1) << key_digit(selected_data[KEY_WIDTH-1:0], read_digit);
  end

  // The digit counters are read and written back in one cycle, which serves as
  // the bypass for equal digits in consecutive records.
  logic position_clk;
  logic [10:0] position [DIGITS];
  logic [10:0] record_position;

  bvh_clock_gate u_gate_position (
    .clk          (clk),
    .enable       (offs_valid | record_valid),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (position_clk)
  );

  always_comb begin
    record_position = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      record_position = record_position | (position[digit] & {11{record_digit[digit]}});
  end

  // Offsets arrive in digit order and are shifted in from the top.
  always_ff @(posedge position_clk) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (offs_valid)
        position[digit] <= (digit == DIGITS - 1) ? offs_value : position[(digit + 1) % DIGITS];
      else if (record_valid && record_digit[digit])
        position[digit] <= record_position + 11'd1;
    end
  end

  assign out_valid = record_valid;
  assign out_data = {record_position, record};

  // histogram counted on write
  logic [DIGIT_WIDTH-1:0] count_digit [2];
  logic [1:0] count_valid;

  assign count_digit[0] = load_valid ? load_record[DIGIT_WIDTH-1:0] : key_digit(in_record[KEY_WIDTH-1:0], write_digit);
  assign count_digit[1] = key_digit(in_record[113 +: KEY_WIDTH], write_digit);
  assign count_valid[0] = load_valid | (in_valid[0] & count_next);
  assign count_valid[1] = in_valid[1] & count_next;

  // histogram stream
  logic streaming;
  logic stream_shift;
  logic [DIGIT_WIDTH-1:0] stream_index;

  assign stream_shift = hist_start | streaming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      hist_valid <= 1'b0;
    end else begin
      streaming <= hist_start | (streaming & (stream_index != DIGIT_WIDTH'(DIGITS - 1)));
      hist_valid <= stream_shift;
    end
  end

  // histogram counters
  logic histogram_clk;
  logic histogram_clear;
  logic [9:0] histogram [DIGITS];

  assign histogram_clear = load_start | scatter_start;

  bvh_clock_gate u_gate_histogram (
    .clk          (clk),
    .enable       (histogram_clear | stream_shift | (|count_valid)),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (histogram_clk)
  );

  always_ff @(posedge histogram_clk) begin
    if (stream_shift) begin
      stream_index <= hist_start ? DIGIT_WIDTH'(1) : stream_index + DIGIT_WIDTH'(1);
      hist_count <= histogram[0];
    end
  end

  logic [DIGITS-1:0] first_hit;
  logic [DIGITS-1:0] second_hit;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_hit
    assign first_hit[digit] = count_valid[0] & (count_digit[0] == DIGIT_WIDTH'(digit));
    assign second_hit[digit] = count_valid[1] & (count_digit[1] == DIGIT_WIDTH'(digit));
  end

  // Counts shift out towards digit 0 and zeros fill in behind them.
  always_ff @(posedge histogram_clk) begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (histogram_clear)
        histogram[digit] <= '0;
      else if (stream_shift)
        histogram[digit] <= (digit == DIGITS - 1) ? 10'd0 : histogram[(digit + 1) % DIGITS];
      else
        histogram[digit] <= histogram[digit] + {8'b0, first_hit[digit] & second_hit[digit], first_hit[digit] ^ second_hit[digit]};
    end
  end

  // phase status
  assign done = pass_active & ~reading;
  assign idle = ~reading & ~data_valid & ~record_valid & ~streaming;

endmodule
