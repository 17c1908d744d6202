module bvh_crossbar_queue
  import bvh_pkg::*;
(
  input  logic                       clk,
  input  logic                       enable,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       queue_mode,
  input  logic                       pack_mode,
  input  logic [1:0]                 xo_valid,
  input  logic [2*CHANNEL_WIDTH-1:0] xo_data,
  input  logic [1:0]                 grant,
  output logic [1:0]                 offer_valid,
  output logic [3:0]                 offer_lane,
  output logic [2*CHANNEL_WIDTH-1:0] offer_data,
  output logic [1:0]                 offer_second,
  output logic                       first_taken,
  output logic [1:0]                 credit,
  output logic [1:0]                 received_valid,
  output logic [2*CHANNEL_WIDTH-1:0] received_data,
  output logic                       occupied
);

  // Two banks of three entries take the records in turns, so the oldest and
  // the next oldest always sit in different banks.
  localparam int SLOTS = QUEUE_DEPTH / 2;
  localparam int CHANNEL_BIT = BODY_WIDTH;

  logic                       write_bank;
  logic                       read_bank;
  logic [1:0]                 arrive;
  logic [1:0]                 bank_read;
  logic [1:0]                 head_valid;
  logic [2*CHANNEL_WIDTH-1:0] heads;
  logic [CHANNEL_WIDTH-1:0]   head0;
  logic [CHANNEL_WIDTH-1:0]   head1;
  logic [2*CHANNEL_WIDTH-1:0] first_entry;
  logic                       unit_clk;

  bvh_clock_gate u_unit_gate (
    .clk          (clk),
    .enable       (enable),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (unit_clk)
  );

  // arrivals, channel 0 first
  assign arrive = xo_valid & {2{queue_mode}};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                           first_here;
    logic                           second_here;
    logic                           write;
    logic [SLOTS-1:0]               write_slot;
    logic [SLOTS-1:0]               read_slot;
    logic [1:0]                     fill;
    logic [SLOTS*CHANNEL_WIDTH-1:0] slots;
    logic [CHANNEL_WIDTH-1:0]       head;

    assign first_here = arrive[0] && write_bank == b[0];
    assign second_here = arrive[1] && (write_bank ^ arrive[0]) == b[0];
    assign write = first_here | second_here;

    // entry storage, one gate per entry; in pack the first entry of each
    // bank holds the lane's response on the channel of the bank
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic                     slot_clk;
      logic                     load;
      logic                     from_second;
      logic [CHANNEL_WIDTH-1:0] value;

      if (s == 0) begin : g_response
        assign load = (write & write_slot[s]) | (pack_mode & xo_valid[b]);
        assign from_second = pack_mode ? b[0] : ~first_here;
      end else begin : g_queue
        assign load = write & write_slot[s];
        assign from_second = ~first_here;
      end

      bvh_clock_gate u_gate (
        .clk          (clk),
        .enable       (enable && load),
        .reset_active (~rst_n),
        .scan_en      (scan_en),
        .gclk         (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (from_second)
          value <= xo_data[2*CHANNEL_WIDTH-1:CHANNEL_WIDTH];
        else
          value <= xo_data[CHANNEL_WIDTH-1:0];
      end

      assign slots[CHANNEL_WIDTH*s +: CHANNEL_WIDTH] = value;
    end

    assign first_entry[CHANNEL_WIDTH*b +: CHANNEL_WIDTH] = slots[CHANNEL_WIDTH-1:0];

    // oldest entry of the bank
    always_comb begin
      head = '0;
      for (int s = 0; s < SLOTS; s++)
        head = head | (slots[CHANNEL_WIDTH*s +: CHANNEL_WIDTH] & {CHANNEL_WIDTH{read_slot[s]}});
    end

    assign heads[CHANNEL_WIDTH*b +: CHANNEL_WIDTH] = head;
    assign head_valid[b] = fill != 2'd0;

    // pointers
    always_ff @(posedge unit_clk) begin
      if (!rst_n || clear) begin
        write_slot <= SLOTS'(1);
        read_slot <= SLOTS'(1);
        fill <= '0;
      end else begin
        if (write)
          write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
        if (bank_read[b])
          read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
        fill <= fill + 2'(write) - 2'(bank_read[b]);
      end
    end
  end

  assign head0 = heads[CHANNEL_WIDTH-1:0];
  assign head1 = heads[2*CHANNEL_WIDTH-1:CHANNEL_WIDTH];

  // lane valids, for the responses in pack
  always_ff @(posedge unit_clk) begin
    if (!rst_n)
      received_valid <= '0;
    else
      received_valid <= xo_valid;
  end

  assign received_data = first_entry;

  // The oldest record goes out on its own channel. The next one may go out
  // with it on the other channel, but never alone, to keep the order.
  logic oldest_valid;
  logic oldest_channel;
  logic next_valid;
  logic next_channel;
  logic next_taken;

  assign oldest_valid = read_bank ? head_valid[1] : head_valid[0];
  assign oldest_channel = read_bank ? head1[CHANNEL_BIT] : head0[CHANNEL_BIT];
  assign next_channel = read_bank ? head0[CHANNEL_BIT] : head1[CHANNEL_BIT];
  assign next_valid = (read_bank ? head_valid[0] : head_valid[1]) && next_channel != oldest_channel;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic oldest_here;
      logic take_bank1;
      oldest_here = oldest_channel == c[0];
      take_bank1 = oldest_here ? read_bank : ~read_bank;
      offer_valid[c] = oldest_here ? oldest_valid : next_valid;
      offer_second[c] = ~oldest_here;
      offer_data[CHANNEL_WIDTH*c +: CHANNEL_WIDTH] = take_bank1 ? head1 : head0;
    end
  end

  assign offer_lane = {offer_data[2*CHANNEL_WIDTH-1 -: 2], offer_data[CHANNEL_WIDTH-1 -: 2]};

  assign first_taken = (oldest_channel ? grant[1] : grant[0]) & oldest_valid;
  assign next_taken = (oldest_channel ? grant[0] : grant[1]) & next_valid & first_taken;
  assign credit = {first_taken & next_taken, first_taken ^ next_taken};
  assign bank_read = read_bank ? {first_taken, next_taken} : {next_taken, first_taken};

  always_ff @(posedge unit_clk) begin
    if (!rst_n || clear) begin
      write_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      write_bank <= write_bank ^ arrive[0] ^ arrive[1];
      read_bank <= read_bank ^ first_taken ^ next_taken;
    end
  end

  assign occupied = |head_valid;

endmodule
