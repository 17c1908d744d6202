module bvh_prefix_scan
  import bvh_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         hist_valid,
  input  logic [LANES*10-1:0]          hist_count,
  output logic                         offs_valid,
  output logic [LANES*INDEX_WIDTH-1:0] offs_value,
  output logic                         done
);

  logic [INDEX_WIDTH-1:0] count0;
  logic [INDEX_WIDTH-1:0] count1;
  logic [INDEX_WIDTH-1:0] count2;
  logic [INDEX_WIDTH-1:0] count3;

  assign count0 = INDEX_WIDTH'(hist_count[9:0]);
  assign count1 = INDEX_WIDTH'(hist_count[19:10]);
  assign count2 = INDEX_WIDTH'(hist_count[29:20]);
  assign count3 = INDEX_WIDTH'(hist_count[39:30]);

  // running sum over the digits below, modulo 2048 like every position
  logic [INDEX_WIDTH-1:0] base;

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      base <= '0;
    else if (hist_valid)
      base <= base + count0 + count1 + count2 + count3;
  end

  assign offs_valid = hist_valid;
  assign offs_value[INDEX_WIDTH-1:0] = base;
  assign offs_value[2*INDEX_WIDTH-1:INDEX_WIDTH] = base + count0;
  assign offs_value[3*INDEX_WIDTH-1:2*INDEX_WIDTH] = base + count0 + count1;
  assign offs_value[4*INDEX_WIDTH-1:3*INDEX_WIDTH] = base + count0 + count1 + count2;

  // set once the last digit has gone to the offset registers
  logic [DIGIT_WIDTH-1:0] digit;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      digit <= '0;
      done <= 1'b0;
    end else if (hist_valid) begin
      digit <= digit + 1'b1;
      if (digit == DIGIT_WIDTH'(DIGITS - 1))
        done <= 1'b1;
    end
  end

endmodule
