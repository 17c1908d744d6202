module list_top_formal (
  input logic         clk,
  input logic         rst_n,
  input logic         clear,
  input logic         pop,
  input logic [2:0]   push_count,
  input logic [103:0] push_entries,
  input logic         spill,
  input logic         refill,
  input logic [25:0]  refill_entry
);
  logic [4:0]  count;
  logic [4:0]  total;
  logic        settled;
  logic [25:0] top_entry;
  logic [25:0] bottom_entry;

  bvh_packer_list #(.DEPTH(16)) u_list (.*);

  // the list starts in reset
  logic first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*) begin
    if (first)
      starts_in_reset: assume (!rst_n);
  end

  always @(posedge clk) begin
    no_underflow: assume (count >= 5'({4'd0, pop} + {4'd0, spill}));
  end
endmodule
