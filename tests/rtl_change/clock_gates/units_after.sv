// The distributor, crossbar and packer as the top clocks them now, with the
// root clock and the phase flag (enable here) going to the unit.
module distributor_unit (
  input  logic         clk,
  input  logic         enable,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [11:0]  count,
  input  logic         line_valid,
  input  logic [9:0]   line_index,
  input  logic [511:0] line_data,
  output logic         line_ready,
  output logic [3:0]   box_valid,
  output logic [991:0] box_word,
  output logic [1:0]   frag_ce,
  output logic [1:0]   frag_we,
  output logic [15:0]  frag_addr,
  output logic [255:0] frag_wdata,
  input  logic [255:0] frag_rdata,
  output logic         done
);
  bvh_box_distributor u_distributor (.*);
endmodule

module crossbar_unit
  import bvh_pkg::*;
(
  input  logic                             clk,
  input  logic                             enable,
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
  bvh_crossbar u_crossbar (.*);
endmodule

module packer_unit (
  input  logic         clk,
  input  logic         enable,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [11:0]  count,
  input  logic [10:0]  root_index,
  input  logic [33:0]  node_line,
  output logic [7:0]   read_valid,
  output logic [991:0] read_data,
  input  logic [7:0]   response_valid,
  input  logic [991:0] response_data,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [33:0]  write_addr,
  output logic [10:0]  write_tag,
  output logic [511:0] write_data,
  output logic [1:0]   buffer_ce,
  output logic [1:0]   buffer_we,
  output logic [15:0]  buffer_addr,
  output logic [255:0] buffer_wdata,
  input  logic [255:0] buffer_rdata,
  output logic         done,
  output logic [11:0]  node_count
);
  bvh_packer u_packer (.*);
endmodule
