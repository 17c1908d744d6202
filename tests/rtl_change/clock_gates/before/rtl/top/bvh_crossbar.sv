module bvh_crossbar
  import bvh_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             clear,
  input  logic                             queue_mode,
  input  logic                             pack_mode,
  input  logic [2*LANES-1:0]               xo_valid,
  input  logic [2*LANES*CHANNEL_WIDTH-1:0] xo_data,
  output logic [2*LANES-1:0]               received_valid,
  output logic [2*LANES*CHANNEL_WIDTH-1:0] received_data,
  output logic [2*LANES-1:0]               port_valid,
  output logic [2*LANES*CHANNEL_WIDTH-1:0] port_data,
  output logic [2*LANES-1:0]               credit,
  output logic                             empty,
  input  logic                             capture,
  input  logic [COUNT_WIDTH-1:0]           count,
  input  logic [2*LANES-1:0]               sent_valid,
  input  logic [2*LANES*CHANNEL_WIDTH-1:0] sent_data,
  output logic [LANES*(2*KEY_WIDTH+2)-1:0] boundary
);

  localparam int PAIR_WIDTH = 2 * CHANNEL_WIDTH;
  localparam int BOUNDARY_WIDTH = 2 * KEY_WIDTH + 2;

  // source queues, written from the lane pins
  logic [2*LANES-1:0]     offer_valid;
  logic [4*LANES-1:0]     offer_lane;
  logic [2*LANES-1:0]     offer_second;
  logic [LANES-1:0]       first_taken;
  logic [2*LANES-1:0]     source_grant;
  logic [LANES-1:0]       occupied;
  logic [LANES*PAIR_WIDTH-1:0] offer_data;

  for (genvar s = 0; s < LANES; s++) begin : g_source
    bvh_crossbar_queue u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clear          (clear),
      .queue_mode     (queue_mode),
      .pack_mode      (pack_mode),
      .xo_valid       (xo_valid[2*s +: 2]),
      .xo_data        (xo_data[PAIR_WIDTH*s +: PAIR_WIDTH]),
      .grant          (source_grant[2*s +: 2]),
      .offer_valid    (offer_valid[2*s +: 2]),
      .offer_lane     (offer_lane[4*s +: 4]),
      .offer_data     (offer_data[PAIR_WIDTH*s +: PAIR_WIDTH]),
      .offer_second   (offer_second[2*s +: 2]),
      .first_taken    (first_taken[s]),
      .credit         (credit[2*s +: 2]),
      .received_valid (received_valid[2*s +: 2]),
      .received_data  (received_data[PAIR_WIDTH*s +: PAIR_WIDTH]),
      .occupied       (occupied[s])
    );
  end

  // destination ports, lane l channel c at 2l+c
  logic [2*LANES*LANES-1:0] port_grant;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < 2; c++) begin : g_channel
      localparam int PORT = 2 * l + c;

      logic [LANES-1:0] request;
      logic [LANES-1:0] kept;
      logic [LANES*CHANNEL_WIDTH-1:0] candidates;

      for (genvar s = 0; s < LANES; s++) begin : g_request
        assign request[s] = offer_valid[2*s+c] && offer_lane[4*s+2*c +: 2] == l;
        assign candidates[CHANNEL_WIDTH*s +: CHANNEL_WIDTH] = offer_data[PAIR_WIDTH*s+CHANNEL_WIDTH*c +: CHANNEL_WIDTH];
        assign kept[s] = port_grant[LANES*PORT+s] && (!offer_second[2*s+c] || first_taken[s]);
      end

      bvh_crossbar_port u_port (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (clear),
        .request    (request),
        .offer_data (candidates),
        .grant      (port_grant[LANES*PORT +: LANES]),
        .data       (port_data[CHANNEL_WIDTH*PORT +: CHANNEL_WIDTH])
      );

      assign port_valid[PORT] = |kept;
    end
  end

  // grants back to each source channel
  for (genvar s = 0; s < LANES; s++) begin : g_grant
    for (genvar c = 0; c < 2; c++) begin : g_channel
      logic [LANES-1:0] granted;

      for (genvar l = 0; l < LANES; l++) begin : g_port
        assign granted[l] = port_grant[LANES*(2*l+c)+s];
      end

      assign source_grant[2*s+c] = |granted;
    end
  end

  assign empty = ~|occupied;

  // boundary keys of the sorted order, taken from the last pass as sent
  localparam int LOCAL_LOW = BODY_WIDTH;
  localparam int LOCAL_HIGH = BODY_WIDTH + 8;

  logic [KEY_WIDTH-1:0] first_key [1:LANES-1];
  logic [KEY_WIDTH-1:0] last_key [0:LANES-2];

  for (genvar l = 0; l < LANES; l++) begin : g_boundary
    localparam int FIRST = CHANNEL_WIDTH * 2 * l;
    localparam int LAST = CHANNEL_WIDTH * (2 * l + 1);

    // key at 512l-1, held by the lane below at local position 511
    if (l == 0) begin : g_no_previous
      assign boundary[BOUNDARY_WIDTH*l +: KEY_WIDTH+1] = '0;
    end else begin : g_previous
      assign boundary[BOUNDARY_WIDTH*l +: KEY_WIDTH+1] = {count >= COUNT_WIDTH'(LANE_RECORDS * l), last_key[l-1]};
    end

    // key at 512l+512, held by the lane above at local position 0
    if (l == LANES - 1) begin : g_no_next
      assign boundary[BOUNDARY_WIDTH*l+KEY_WIDTH+1 +: KEY_WIDTH+1] = '0;
    end else begin : g_next
      assign boundary[BOUNDARY_WIDTH*l+KEY_WIDTH+1 +: KEY_WIDTH+1] = {count > COUNT_WIDTH'(LANE_RECORDS * (l + 1)), first_key[l+1]};
    end

    if (l > 0) begin : g_first
      logic take;

      assign take = capture && sent_valid[2*l] && sent_data[FIRST+LOCAL_HIGH:FIRST+LOCAL_LOW] == 9'd0;

      always_ff @(posedge clk)
        if (take)
          first_key[l] <= sent_data[FIRST +: KEY_WIDTH];
    end

    if (l < LANES - 1) begin : g_last
      logic take;

      assign take = capture && sent_valid[2*l+1] && sent_data[LAST+LOCAL_HIGH:LAST+LOCAL_LOW] == 9'd511;

      always_ff @(posedge clk)
        if (take)
          last_key[l] <= sent_data[LAST +: KEY_WIDTH];
    end
  end

endmodule
