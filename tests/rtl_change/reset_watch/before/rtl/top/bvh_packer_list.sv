module bvh_packer_list #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         pop,
  input  logic [2:0]   push_count,
  input  logic [103:0] push_entries,
  input  logic         spill,
  input  logic         refill,
  input  logic [25:0]  refill_entry,

  output logic [4:0]   count,
  output logic [4:0]   total,
  output logic         settled,
  output logic [25:0]  top_entry,
  output logic [25:0]  bottom_entry
);

  localparam int BITS = $clog2(DEPTH);

  logic [25:0]     entry [DEPTH];
  logic [BITS-1:0] top;
  logic [BITS-1:0] bottom;

  // pushes are registered here and written one cycle later, so the assembler
  // stage ends at this register
  logic [2:0]      pending_count;
  logic [103:0]    pending_entries;

  function automatic logic [25:0] pending_pick(input logic [1:0] position, input logic [103:0] entries);
    case (position)
      2'd0: pending_pick = entries[25:0];
      2'd1: pending_pick = entries[51:26];
      2'd2: pending_pick = entries[77:52];
      default: pending_pick = entries[103:78];
    endcase
  endfunction

  assign bottom = top - count[BITS-1:0] + BITS'(1);
  assign settled = pending_count == 3'd0;
  assign bottom_entry = entry[bottom];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      top <= '0;
      count <= 5'd0;
      total <= 5'd0;
      pending_count <= 3'd0;
    end else begin
      top <= top + BITS'(pending_count) - BITS'(pop);
      count <= count + {2'd0, pending_count} - {4'd0, pop} - {4'd0, spill} + {4'd0, refill};
      total <= total + {2'd0, push_count} - {4'd0, pop} - {4'd0, spill} + {4'd0, refill};
      pending_count <= push_count;
    end
  end

  always_ff @(posedge clk)
    pending_entries <= push_entries;

  // The top entry is held in a register of its own, so that the pop decision
  // does not wait for a read of the list (placed timing of the pop
  // accounting, runs/top-placement.rst). It is the entry that the writes of
  // this cycle leave at the next top: the last pushed one, or else the
  // refilled one where the refill lands there, or else the entry below the
  // top when popped and the top itself when not. It equals entry[top]
  // whenever the list holds an entry; an empty list's top entry is read by
  // nobody.
  logic [BITS-1:0] below;
  logic [25:0]     keep_entry;
  logic [25:0]     pop_entry;

  assign below = top - BITS'(1);
  assign keep_entry = refill && top == bottom - BITS'(1) ? refill_entry : top_entry;
  assign pop_entry = refill && below == bottom - BITS'(1) ? refill_entry : entry[below];

  always_ff @(posedge clk) begin
    if (pending_count != 3'd0)
      top_entry <= pending_pick(2'(pending_count - 3'd1), pending_entries);
    else if (pop)
      top_entry <= pop_entry;
    else
      top_entry <= keep_entry;
  end

  // assertions hold from the first reset on, not from power-up
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && count != 5'd0) begin
      top_is_entry: assert (top_entry == entry[top]);
    end
  end

  // The deepest pushed entry comes first, above the top, or in its place
  // when the top is popped. The pop comes late in the cycle, so each entry's
  // write is formed for both cases and the pop only selects (placed timing
  // of the pop accounting, runs/top-placement.rst).
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [BITS-1:0] offset_keep;
      logic [BITS-1:0] offset_pop;
      logic            write_keep;
      logic            write_pop;
      logic [25:0]     data_keep;
      logic [25:0]     data_pop;
      offset_keep = BITS'(e) - top - BITS'(1);
      offset_pop = BITS'(e) - top;
      write_keep = offset_keep < BITS'(pending_count);
      write_pop = offset_pop < BITS'(pending_count);
      data_keep = pending_pick(offset_keep[1:0], pending_entries);
      data_pop = pending_pick(offset_pop[1:0], pending_entries);
      if (pop ? write_pop : write_keep)
        entry[e] <= pop ? data_pop : data_keep;
      else if (refill && BITS'(e) == bottom - BITS'(1))
        entry[e] <= refill_entry;
    end
  end

endmodule
