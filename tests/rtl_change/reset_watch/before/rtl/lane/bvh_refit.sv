module bvh_refit
  import bvh_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   lane,
  input  logic [2:0]   phase,
  input  logic         start,
  input  logic [11:0]  count,
  input  logic [1:0]   in_valid,
  input  logic [247:0] in_data,
  output logic [1:0]   out_valid,
  output logic [247:0] out_data,
  input  logic [1:0]   credit,
  output logic         leaf_read,
  output logic [8:0]   leaf_position,
  input  logic [112:0] leaf_record,
  input  logic         node_read,
  input  logic [8:0]   node_index,
  output logic [99:0]  node_record,
  output logic         done,
  output logic         idle,
  output logic         root_valid,
  output logic [10:0]  root_index
);

  localparam int LEAF_DEPTH = 5;
  localparam int CLIMB_DEPTH = 5;
  localparam int WRITE_DEPTH = 5;

  logic refit_start;
  logic [10:0] count_last;

  assign refit_start = start & (phase == PHASE_REFIT);

  always_ff @(posedge clk) begin
    if (refit_start)
      count_last <= 11'(count - 12'd1);
  end

  // local sources: climb queues of slots 0 and 1, then the leaf queue
  logic [2:0] source_valid;
  logic [2:0][111:0] source;
  logic [2:0] source_pop;
  logic [2:0] remote;
  logic [1:0] climb_valid;
  logic [1:0][111:0] climb;

  for (genvar k = 0; k < 3; k++) begin : g_remote
    assign remote[k] = source[k][111:110] != lane;
  end

  // leaf reader
  logic leaf_valid;
  logic [111:0] leaf_arrival;
  logic leaf_done;
  logic leaf_idle;

  bvh_refit_leaf #(
    .LEAF_DEPTH (LEAF_DEPTH)
  ) u_leaf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (refit_start),
    .lane          (lane),
    .count         (count),
    .count_last    (count_last),
    .low_key       (in_data[29:0]),
    .high_key      (in_data[60:31]),
    .queue_pop     (source_pop[2]),
    .leaf_read     (leaf_read),
    .leaf_position (leaf_position),
    .leaf_record   ({leaf_record[112:41], leaf_record[29:0]}),
    .arrival_valid (leaf_valid),
    .arrival       (leaf_arrival),
    .done          (leaf_done),
    .idle          (leaf_idle)
  );

  // queues
  for (genvar q = 0; q < 2; q++) begin : g_climb
    bvh_refit_queue #(
      .WIDTH (112),
      .DEPTH (CLIMB_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (climb_valid[q]),
      .push_data  (climb[q]),
      .pop        (source_pop[q]),
      .head_valid (source_valid[q]),
      .head_data  (source[q])
    );
  end

  bvh_refit_queue #(
    .WIDTH (112),
    .DEPTH (LEAF_DEPTH)
  ) u_leaf_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (leaf_valid),
    .push_data  (leaf_arrival),
    .pop        (source_pop[2]),
    .head_valid (source_valid[2]),
    .head_data  (source[2])
  );

  // outbound channels, one credit each, taken in source order
  logic [2:0] credits;
  logic one_credit;
  logic two_credits;
  logic [1:0] sent;
  logic [2:0] leaving;
  logic [2:0][123:0] channel;

  assign one_credit = credits != 3'd0;
  assign two_credits = credits >= 3'd2;
  assign leaving[0] = source_valid[0] & remote[0] & one_credit;
  assign leaving[1] = source_valid[1] & remote[1] & (leaving[0] ? two_credits : one_credit);
  assign leaving[2] = source_valid[2] & remote[2] & ~(leaving[0] & leaving[1])
                    & ((leaving[0] | leaving[1]) ? two_credits : one_credit);
  assign sent = 2'(leaving[0]) + 2'(leaving[1]) + 2'(leaving[2]);

  for (genvar k = 0; k < 3; k++) begin : g_channel
    assign channel[k] = {source[k][111:101], 12'd0, source[k][100:0]};
  end

  assign out_valid[0] = |leaving;
  assign out_valid[1] = sent == 2'd2;
  assign out_data[123:0] = leaving[0] ? channel[0] : (leaving[1] ? channel[1] : channel[2]);
  assign out_data[247:124] = (leaving[0] & leaving[1]) ? channel[1] : channel[2];

  // returned credits are added first, the sent count arrives late
  logic [2:0] credits_base;
  logic [2:0] credits_next;

  assign credits_base = credits + {1'b0, credit};

  always_comb begin
    case (sent)
      2'd1: credits_next = credits_base - 3'd1;
      2'd2: credits_next = credits_base - 3'd2;
      default: credits_next = credits_base;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 3'(QUEUE_DEPTH);
    else if (refit_start)
      credits <= 3'(QUEUE_DEPTH);
    else
      credits <= credits_next;
  end

  // slot arbitration: inbound always wins its slot, then climbs, then leaves
  logic [1:0] inbound;
  logic [1:0] write_ready;
  logic [1:0] climb_ready;
  logic [2:0][1:0] wanted;
  logic [2:0][1:0] granted;
  logic [1:0] open;
  logic [1:0] room;
  logic swap;
  logic prefer;

  assign inbound = in_valid & {2{~refit_start}};
  assign open = ~inbound & write_ready;
  assign swap = wanted[0][1] & wanted[1][0] & open[0] & open[1];

  // Climb queue s holds the climbs of slot s, and an arrival from another
  // source enters slot s only while the slot has room booked for its climb.
  // The check is waived when the head of queue s leaves in the same cycle,
  // so two full queues whose heads cross can always swap them.
  for (genvar s = 0; s < 2; s++) begin : g_grant
    localparam int OTHER = 1 - s;

    for (genvar k = 0; k < 3; k++) begin : g_source
      assign wanted[k][s] = source_valid[k] & ~remote[k] & (source[k][101] == s[0]);
    end

    assign room[s] = climb_ready[s] | leaving[s] | swap;
    assign granted[s][s] = open[s] & wanted[s][s] & ~(wanted[OTHER][s] & room[s] & prefer);
    assign granted[OTHER][s] = open[s] & wanted[OTHER][s] & room[s] & ~(wanted[s][s] & ~prefer);
    assign granted[2][s] = open[s] & wanted[2][s] & room[s] & ~wanted[s][s] & ~wanted[OTHER][s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefer <= 1'b0;
    else
      prefer <= ~prefer;
  end

  assign source_pop[0] = |granted[0] | leaving[0];
  assign source_pop[1] = |granted[1] | leaving[1];
  assign source_pop[2] = |granted[2] | leaving[2];

  // slots
  logic [1:0] slot_valid;
  logic [1:0][10:0] slot_parent;
  logic [1:0][100:0] slot_body;
  logic [1:0] sram_ce;
  logic [1:0] sram_we;
  logic [1:0][7:0] sram_address;
  logic [1:0][99:0] sram_wdata;
  logic [1:0][127:0] sram_rdata;
  logic [1:0] slot_root;
  logic [1:0][10:0] slot_root_index;
  logic [1:0] slot_idle;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_comb begin
      if (inbound[s]) begin
        slot_parent[s] = in_data[124*s+113 +: 11];
        slot_body[s] = in_data[124*s +: 101];
      end else if (granted[0][s]) begin
        slot_parent[s] = source[0][111:101];
        slot_body[s] = source[0][100:0];
      end else if (granted[1][s]) begin
        slot_parent[s] = source[1][111:101];
        slot_body[s] = source[1][100:0];
      end else begin
        slot_parent[s] = source[2][111:101];
        slot_body[s] = source[2][100:0];
      end
    end

    assign slot_valid[s] = inbound[s] | granted[0][s] | granted[1][s] | granted[2][s];

    bvh_refit_slot #(
      .SLOT        (s[0]),
      .WRITE_DEPTH (WRITE_DEPTH),
      .CLIMB_DEPTH (CLIMB_DEPTH)
    ) u_slot (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .start           (refit_start),
      .lane            (lane),
      .count_last      (count_last),
      .arrival_valid   (slot_valid[s]),
      .arrival_address (slot_parent[s][8:1]),
      .arrival_body    (slot_body[s]),
      .write_ready     (write_ready[s]),
      .climb_ready     (climb_ready[s]),
      .climb_pop       (source_pop[s]),
      .sram_ce         (sram_ce[s]),
      .sram_we         (sram_we[s]),
      .sram_address    (sram_address[s]),
      .sram_wdata      (sram_wdata[s]),
      .sram_rdata      (sram_rdata[s][99:0]),
      .climb_valid     (climb_valid[s]),
      .climb           (climb[s]),
      .root_valid      (slot_root[s]),
      .root_index      (slot_root_index[s]),
      .idle            (slot_idle[s])
    );
  end

  // node SRAMs; pack reads use the ports only after refit has drained
  logic [1:0] node_ce;
  logic [1:0][7:0] node_address;

  for (genvar s = 0; s < 2; s++) begin : g_port
    assign node_ce[s] = sram_ce[s] | (node_read & (node_index[0] == s[0]));
    assign node_address[s] = node_read ? node_index[8:1] : sram_address[s];
  end

  bvh_sram_256x128 u_node0 (
    .clk   (clk),
    .ce    (node_ce[0]),
    .we    (sram_we[0]),
    .addr  (node_address[0]),
    .wdata ({28'd0, sram_wdata[0]}),
    .rdata (sram_rdata[0])
  );

  bvh_sram_256x128 u_node1 (
    .clk   (clk),
    .ce    (node_ce[1]),
    .we    (sram_we[1]),
    .addr  (node_address[1]),
    .wdata ({28'd0, sram_wdata[1]}),
    .rdata (sram_rdata[1])
  );

  // pack read data
  logic node_select;

  always_ff @(posedge clk) begin
    if (node_read)
      node_select <= node_index[0];
  end

  assign node_record = node_select ? sram_rdata[1][99:0] : sram_rdata[0][99:0];

  // root
  always_ff @(posedge clk) begin
    if (!rst_n)
      root_valid <= 1'b0;
    else
      root_valid <= |slot_root;
  end

  always_ff @(posedge clk) begin
    if (|slot_root)
      root_index <= slot_root[1] ? slot_root_index[1] : slot_root_index[0];
  end

  // status
  assign done = leaf_done & ~refit_start;
  assign idle = leaf_idle & ~|source_valid & &slot_idle & (credits == 3'(QUEUE_DEPTH)) & ~refit_start;

  // Both children of a parent go to the slot of its parity, which takes one
  // arrival a cycle, so two arrivals never meet at one parent in one cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      one_arrival_per_parent: assert (!(slot_valid[0] & slot_valid[1] & (slot_parent[0] == slot_parent[1])));
      own_parent_0: assert (!(slot_valid[0] & ((slot_parent[0][0] != 1'b0) | (slot_parent[0][10:9] != lane))));
      own_parent_1: assert (!(slot_valid[1] & ((slot_parent[1][0] != 1'b1) | (slot_parent[1][10:9] != lane))));
      zero_field_0: assert (!(inbound[0] & (in_data[112:101] != 12'd0)));
      zero_field_1: assert (!(inbound[1] & (in_data[236:225] != 12'd0)));
      credits_in_range: assert (credits <= 3'(QUEUE_DEPTH));
    end
  end

endmodule
