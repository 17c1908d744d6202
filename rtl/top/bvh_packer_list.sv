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
  logic [BITS-1:0] push_base;

  // pushes are registered here and written one cycle later, so the assembler
  // stage ends at this register
  logic [2:0]      pending_count;
  logic [103:0]    pending_entries;

  assign bottom = top - count[BITS-1:0] + BITS'(1);
  assign push_base = pop ? top : top + BITS'(1);
  assign top_entry = entry[top];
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

  // the deepest pushed entry comes first
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [BITS-1:0] offset;
      offset = BITS'(e) - push_base;
      if (offset < BITS'(pending_count)) begin
        case (offset[1:0])
          2'd0: entry[e] <= pending_entries[25:0];
          2'd1: entry[e] <= pending_entries[51:26];
          2'd2: entry[e] <= pending_entries[77:52];
          default: entry[e] <= pending_entries[103:78];
        endcase
      end else if (refill && BITS'(e) == bottom - BITS'(1))
        entry[e] <= refill_entry;
    end
  end

endmodule
