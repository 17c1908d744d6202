module bvh_reg_file
  import bvh_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        busy,
  input  logic [2:0]  phase,
  input  logic        draining,
  input  logic        box_error_set,
  input  logic        desc_error_set,
  input  logic        build_done,
  input  logic [31:0] build_cycles,
  input  logic [31:0] conflict_cycles,
  input  logic [11:0] node_count
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_STATUS = 7'h01;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h02;
  localparam logic [6:0] ADDRESS_BUILD_CYCLES = 7'h03;
  localparam logic [6:0] ADDRESS_CONFLICT_CYCLES = 7'h04;
  localparam logic [6:0] ADDRESS_NODE_COUNT = 7'h05;
  localparam logic [6:0] ADDRESS_BUILD_COUNT = 7'h06;
  localparam logic [6:0] ADDRESS_SCRATCH = 7'h07;
  localparam logic [31:0] ID_VALUE = 32'h464C_5842;

  logic        write_access;
  logic        clear_errors;
  logic        box_error;
  logic        desc_error;
  logic        box_error_set_last;
  logic [31:0] build_count;
  logic [31:0] scratch;

  assign write_access = reg_valid & reg_write;
  assign clear_errors = write_access & (reg_addr == ADDRESS_CONTROL) & reg_wdata[0];

  // The lanes hold their error until the next load, so only a rising
  // box_error_set sets the sticky bit. A set in the cycle of a clear wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      box_error_set_last <= 1'b0;
      box_error <= 1'b0;
      desc_error <= 1'b0;
    end else begin
      box_error_set_last <= box_error_set;
      if (box_error_set && !box_error_set_last)
        box_error <= 1'b1;
      else if (clear_errors)
        box_error <= 1'b0;
      if (desc_error_set)
        desc_error <= 1'b1;
      else if (clear_errors)
        desc_error <= 1'b0;
    end
  end

  // counters and scratch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_count <= '0;
      scratch <= '0;
    end else begin
      if (build_done)
        build_count <= build_count + 1'b1;
      if (write_access && reg_addr == ADDRESS_SCRATCH)
        scratch <= reg_wdata;
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDRESS_ID:
        read_value = ID_VALUE;
      ADDRESS_STATUS:
        read_value = {25'h0, phase, draining, desc_error, box_error, busy};
      ADDRESS_BUILD_CYCLES:
        read_value = build_cycles;
      ADDRESS_CONFLICT_CYCLES:
        read_value = conflict_cycles;
      ADDRESS_NODE_COUNT:
        read_value = {20'h0, node_count};
      ADDRESS_BUILD_COUNT:
        read_value = build_count;
      ADDRESS_SCRATCH:
        read_value = scratch;
      default:
        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_rdata <= '0;
    else if (reg_valid)
      reg_rdata <= read_value;
  end

endmodule
