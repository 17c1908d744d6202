module bvh_ring_node
  import bvh_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        clk,
  input  logic        core_reset,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // ring_clk side to clk side, qualified by request
  logic        request;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;

  // clk side to ring_clk side, response_data qualified by acknowledge
  logic        acknowledge;
  logic        refusing;
  logic        refusal_seen;
  logic        ring_resetting;
  logic [31:0] response_data;

  bvh_ring_port u_port (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .refusing        (refusing),
    .refusal_seen    (refusal_seen),
    .ring_resetting  (ring_resetting),
    .response_data   (response_data)
  );

  bvh_ring_core u_core (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .refusing        (refusing),
    .refusal_seen    (refusal_seen),
    .ring_resetting  (ring_resetting),
    .response_data   (response_data),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata)
  );

endmodule
