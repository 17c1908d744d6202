module bvh_control
  import bvh_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         cmd_valid,
  output logic                         cmd_ready,
  input  logic [79:0]                  cmd_desc,
  output logic                         cmd_done,
  output logic                         busy,
  output logic [2:0]                   phase,
  output logic                         load_phase,
  output logic                         hist_phase,
  output logic                         queue_phase,
  output logic                         pack_phase,
  output logic                         start,
  output logic [2:0]                   pass,
  output logic                         last_pass,
  output logic [COUNT_WIDTH-1:0]       count,
  output logic [LINE_ADDR_WIDTH-1:0]   box_line,
  output logic [LINE_ADDR_WIDTH-1:0]   node_line,
  output logic [INDEX_WIDTH-1:0]       root_index,
  input  logic                         lane_traffic,
  input  logic [LANES-1:0]             lane_done,
  input  logic [LANES-1:0]             lane_idle,
  input  logic [LANES-1:0]             lane_root_valid,
  input  logic [LANES*INDEX_WIDTH-1:0] lane_root_index,
  input  logic                         crossbar_empty,
  input  logic                         record_arrival,
  input  logic                         distributor_done,
  input  logic                         reads_done,
  input  logic                         scan_done,
  input  logic                         packer_done,
  input  logic                         writes_idle,
  input  logic                         drained,
  input  logic [COUNT_WIDTH-1:0]       packer_node_count,
  output logic                         build_done,
  output logic                         desc_error_set,
  output logic [31:0]                  build_cycles,
  output logic [31:0]                  conflict_cycles,
  output logic [COUNT_WIDTH-1:0]       node_count
);

  // A lane shows traffic on its pins in its status three cycles later: its
  // input register, its status register and the spine's.
  localparam int SETTLE_CYCLES = 2;

  // command port registers
  logic        valid_q;
  logic        ready_q;
  logic        ready_shown;
  logic [79:0] desc_q;
  logic        desc_clk;

  always_ff @(posedge clk)
    valid_q <= cmd_valid;

  bvh_clock_gate u_desc_gate (
    .clk          (clk),
    .enable       (ready_q),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (desc_clk)
  );

  always_ff @(posedge desc_clk)
    desc_q <= cmd_desc;

  assign box_line = desc_q[33:0];
  assign node_line = desc_q[67:34];
  assign count = desc_q[79:68];

  // ready is high for one cycle at a time, because the sampled valid is seen
  // only in the following cycle
  logic accept;
  logic count_legal;
  logic busy_q;
  logic error_q;

  assign accept = valid_q & ready_shown;
  assign count_legal = count != '0 && count <= COUNT_WIDTH'(MAX_BOXES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      ready_q <= ~ready_q & ~accept & ~busy_q & drained;
      ready_shown <= ready_q;
    end
  end

  assign cmd_ready = ready_q;

  // lane status is current only when nothing reached the lane pins lately
  logic [2:0] phase_q;
  logic       load_q;
  logic       hist_q;
  logic       queue_q;
  logic       pack_q;
  logic       start_q;
  logic       traffic;
  logic [1:0] quiet;
  logic       settled;
  logic       lanes_ready;

  assign traffic = lane_traffic | start_q;

  always_ff @(posedge clk) begin
    if (!rst_n || traffic)
      quiet <= '0;
    else if (quiet != 2'd3)
      quiet <= quiet + 1'b1;
  end

  assign settled = ~traffic && quiet >= 2'(SETTLE_CYCLES);
  assign lanes_ready = settled && (&lane_idle) && crossbar_empty;

  // phase ends
  logic [2:0] pass_q;
  logic       root_seen;
  logic       packer_seen;
  logic       final_pass;
  logic       pending;
  logic       phase_end;

  assign final_pass = pass_q == 3'(PASSES - 1);
  assign pending = phase_q == PHASE_IDLE && (busy_q ? !error_q : accept && count_legal);

  always_comb begin
    case (phase_q)
      PHASE_IDLE:    phase_end = pending && lanes_ready;
      PHASE_LOAD:    phase_end = distributor_done && reads_done && lanes_ready;
      PHASE_HIST:    phase_end = scan_done && lanes_ready;
      PHASE_SCATTER: phase_end = (&lane_done) && lanes_ready;
      PHASE_REFIT:   phase_end = root_seen && (&lane_done) && lanes_ready;
      PHASE_PACK:    phase_end = packer_seen && writes_idle;
      default:       phase_end = 1'b0;
    endcase
  end

  // next phase
  logic [2:0] phase_next;

  always_comb begin
    case (phase_q)
      PHASE_IDLE:    phase_next = PHASE_LOAD;
      PHASE_LOAD:    phase_next = PHASE_HIST;
      PHASE_HIST:    phase_next = PHASE_SCATTER;
      PHASE_SCATTER: begin
        if (!final_pass)
          phase_next = PHASE_HIST;
        else if (count == COUNT_WIDTH'(1))
          phase_next = PHASE_PACK;
        else
          phase_next = PHASE_REFIT;
      end
      PHASE_REFIT:   phase_next = PHASE_PACK;
      default:       phase_next = PHASE_IDLE;
    endcase
  end

  // error countdown: done goes out four cycles after acceptance
  logic error_wait;
  logic error_end;

  assign error_end = error_q && error_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      error_q <= 1'b0;
      error_wait <= 1'b0;
      phase_q <= PHASE_IDLE;
      load_q <= 1'b0;
      hist_q <= 1'b0;
      queue_q <= 1'b0;
      pack_q <= 1'b0;
      start_q <= 1'b0;
      pass_q <= '0;
      cmd_done <= 1'b0;
      build_done <= 1'b0;
      desc_error_set <= 1'b0;
    end else begin
      start_q <= 1'b0;
      cmd_done <= 1'b0;
      build_done <= 1'b0;
      desc_error_set <= 1'b0;
      error_wait <= error_q;

      if (accept) begin
        busy_q <= 1'b1;
        error_q <= ~count_legal;
      end

      if (error_end) begin
        busy_q <= 1'b0;
        error_q <= 1'b0;
        error_wait <= 1'b0;
        cmd_done <= 1'b1;
        desc_error_set <= 1'b1;
      end

      if (phase_end) begin
        phase_q <= phase_next;
        load_q <= phase_next == PHASE_LOAD;
        hist_q <= phase_next == PHASE_HIST;
        queue_q <= phase_next == PHASE_SCATTER || phase_next == PHASE_REFIT;
        pack_q <= phase_next == PHASE_PACK;
        start_q <= phase_next != PHASE_IDLE;
        if (phase_q == PHASE_LOAD)
          pass_q <= '0;
        if (phase_q == PHASE_SCATTER && !final_pass)
          pass_q <= pass_q + 1'b1;
        if (phase_q == PHASE_PACK) begin
          busy_q <= 1'b0;
          cmd_done <= 1'b1;
          build_done <= 1'b1;
        end
      end
    end
  end

  assign busy = busy_q;
  assign phase = phase_q;

  // The phase flags are registers of their own, set with the phase, since
  // they open the units' clock gates: a gate takes its clock some 450 ps
  // ahead of the registers (clock tree run 29), so its enable must come
  // from a register over a short wire and not from a decode of phase_q
  // across the spine (u_packer_gate's enable missed by 354 ps there, and
  // the pack decode on the packer's response valids by 87.8 ps in placement
  // run 25). They equal the decode of the phase in every cycle.
  assign load_phase = load_q;
  assign hist_phase = hist_q;
  assign queue_phase = queue_q;
  assign pack_phase = pack_q;

  // assertions hold from the first reset on, not from power-up
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen)
      flags_are_phase: assert (load_q == (phase_q == PHASE_LOAD) && hist_q == (phase_q == PHASE_HIST)
        && queue_q == (phase_q == PHASE_SCATTER || phase_q == PHASE_REFIT) && pack_q == (phase_q == PHASE_PACK));
  end
  assign start = start_q;
  assign pass = pass_q;
  assign last_pass = final_pass;

  // root of the radix tree and the end of packing
  always_ff @(posedge clk) begin
    if (!rst_n || start_q) begin
      root_seen <= 1'b0;
      packer_seen <= 1'b0;
    end else begin
      if (phase_q == PHASE_REFIT && |lane_root_valid)
        root_seen <= 1'b1;
      if (phase_q == PHASE_PACK && packer_done)
        packer_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_REFIT && |lane_root_valid) begin
      for (int l = 0; l < LANES; l++)
        if (lane_root_valid[l])
          root_index <= lane_root_index[INDEX_WIDTH*l +: INDEX_WIDTH];
    end
  end

  // build cycles, counted one ahead so that the value in the cycle before
  // cmd_done is the figure to keep
  logic [31:0] elapsed;
  logic [31:0] elapsed_next;

  // lookahead increment, because a plain adder is mapped to a carry chain
  // behind the enable
  always_comb begin
    for (int b = 0; b < 32; b++)
      elapsed_next[b] = elapsed[b] ^ (&(elapsed | ~((32'd1 << b) - 32'd1)));
  end

  always_ff @(posedge clk) begin
    if (accept)
      elapsed <= 32'd3;
    else if (busy_q)
      elapsed <= elapsed_next;
  end

  // read span of a scatter pass against its largest lane
  logic        scatter;
  logic        span_started;
  logic [15:0] span_elapsed;
  logic [15:0] span_length;
  logic [15:0] largest;
  logic [15:0] excess;
  logic        excess_valid;
  logic [15:0] conflict_total;
  logic [COUNT_WIDTH-1:0] count_rounded;

  assign scatter = phase_q == PHASE_SCATTER;
  assign count_rounded = count + COUNT_WIDTH'(3);

  always_ff @(posedge clk) begin
    if (pass_q == '0)
      largest <= 16'(count_rounded >> 2);
    else if (count > COUNT_WIDTH'(LANE_RECORDS))
      largest <= 16'(LANE_RECORDS);
    else
      largest <= 16'(count);
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      span_started <= 1'b0;
      span_elapsed <= '0;
      span_length <= '0;
    end else if (scatter) begin
      if (span_started || record_arrival)
        span_elapsed <= span_elapsed + 1'b1;
      if (record_arrival) begin
        span_started <= 1'b1;
        span_length <= span_elapsed + 1'b1;
      end
    end
  end

  // the excess of a pass is added in the cycle after the pass ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      excess_valid <= 1'b0;
    end else begin
      excess_valid <= scatter && phase_end;
    end
    excess <= span_length > largest ? span_length - largest : '0;
  end

  // a pass spans at most a few thousand cycles, so 16 bits hold a build
  always_ff @(posedge clk) begin
    if (accept)
      conflict_total <= '0;
    else if (excess_valid)
      conflict_total <= conflict_total + excess;
  end

  // results, changed in the cycle of cmd_done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_cycles <= '0;
      conflict_cycles <= '0;
      node_count <= '0;
    end else if (phase_q == PHASE_PACK && phase_end) begin
      build_cycles <= elapsed;
      conflict_cycles <= 32'(conflict_total);
      node_count <= packer_node_count;
    end
  end

endmodule
