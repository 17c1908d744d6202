module bvh_crossbar_port
  import bvh_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           clear,
  input  logic [LANES-1:0]               request,
  input  logic [LANES*CHANNEL_WIDTH-1:0] offer_data,
  output logic [LANES-1:0]               grant,
  output logic [CHANNEL_WIDTH-1:0]       data
);

  // sources at or above the round-robin pointer
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] masked;
  logic [LANES-1:0] pick;

  assign masked = request & eligible;
  assign pick = (|masked) ? masked : request;
  assign grant = pick & (~pick + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      eligible <= '1;
    else if (|request)
      eligible <= ~(grant | (grant - 1'b1));
  end

  // zero without a grant, so the inbound register can OR it with other sources
  always_comb begin
    data = '0;
    for (int s = 0; s < LANES; s++)
      if (grant[s])
        data = data | offer_data[CHANNEL_WIDTH*s +: CHANNEL_WIDTH];
  end

endmodule
