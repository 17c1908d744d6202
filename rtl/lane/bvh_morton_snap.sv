module bvh_morton_snap
  import bvh_pkg::*;
#(
  parameter bit ROUND_UP = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] value,
  input  logic [31:0] scale,
  input  logic        header,
  input  logic        force_full,
  output logic        fault,
  output logic [11:0] grid_cell
);

  localparam int MANTISSA = 24;
  localparam int PRODUCT = 2 * MANTISSA;
  localparam int TREE_LEVELS = 8;

  // rows left after each carry-save level, 24 down to 2
  function automatic int tree_rows(int level);
    int rows;
    rows = MANTISSA;
    for (int i = 0; i < level; i++)
      rows = rows - rows / 3;
    return rows;
  endfunction

  // operand fields
  logic [7:0] value_exponent;
  logic [7:0] scale_exponent;
  logic [MANTISSA-1:0] value_mantissa;
  logic [MANTISSA-1:0] scale_mantissa;

  assign value_exponent = value[30:23];
  assign scale_exponent = scale[30:23];
  assign value_mantissa = {1'b1, value[22:0]};
  assign scale_mantissa = {1'b1, scale[22:0]};

  // The hidden bit is always set, so a zero exponent is carried as a flag
  // and the product is discarded at the alignment.
  logic operand_zero;
  logic operand_nonfinite;

  assign operand_zero = (value_exponent == 8'd0) | (scale_exponent == 8'd0);
  assign operand_nonfinite = (&value_exponent) | (&scale_exponent);

  // right shift of the product beyond the 7 bits that any finite result needs
  logic signed [9:0] shift_full;
  logic [5:0] shift_clamped;
  logic shift_negative;

  assign shift_full = 10'sd285 - $signed({2'b0, value_exponent}) - $signed({2'b0, scale_exponent});
  assign shift_negative = shift_full < 0;
  assign shift_clamped = (shift_full > 10'sd63) ? 6'd63 : shift_full[5:0];

  // partial products and carry-save tree, carries past bit 47 are dropped
  // because the product fits
  for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_level
    localparam int ROWS = tree_rows(level);

    logic [PRODUCT-1:0] rows [ROWS];

    if (level == 0) begin : g_partial
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = {{MANTISSA{1'b0}}, value_mantissa & {MANTISSA{scale_mantissa[row]}}} << row;
      end
    end else begin : g_reduce
      localparam int GROUPS = tree_rows(level - 1) / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [PRODUCT-1:0] a;
        logic [PRODUCT-1:0] b;
        logic [PRODUCT-1:0] c;

        assign a = g_level[level-1].rows[3*group];
        assign b = g_level[level-1].rows[3*group+1];
        assign c = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar row = 2 * GROUPS; row < ROWS; row++) begin : g_pass
        assign rows[row] = g_level[level-1].rows[row+GROUPS];
      end
    end
  end

  // stage 1
  logic [PRODUCT-1:0] sum_1;
  logic [PRODUCT-1:0] carry_1;
  logic [5:0] shift_1;
  logic sign_1;
  logic zero_1;
  logic nonfinite_1;
  logic large_1;
  logic header_1;

  always_ff @(posedge clk) begin
    sum_1 <= g_level[TREE_LEVELS].rows[0];
    carry_1 <= g_level[TREE_LEVELS].rows[1];
    shift_1 <= shift_clamped;
    sign_1 <= value[31] ^ scale[31] ^ header;
    zero_1 <= operand_zero;
    nonfinite_1 <= operand_nonfinite;
    large_1 <= shift_negative;
    header_1 <= header;
  end

  // stage 2
  logic [PRODUCT-1:0] product_2;
  logic [5:0] shift_2;
  logic sign_2;
  logic zero_2;
  logic nonfinite_2;
  logic large_2;
  logic header_2;

  always_ff @(posedge clk) begin
    product_2 <= sum_1 + carry_1;
    shift_2 <= shift_1;
    sign_2 <= sign_1;
    zero_2 <= zero_1;
    nonfinite_2 <= nonfinite_1;
    large_2 <= large_1;
    header_2 <= header_1;
  end

  // alignment to 8 fraction bits
  logic [PRODUCT-8:0] aligned;
  logic [PRODUCT-8:0] lost_mask;
  logic sticky;
  logic round_away;

  assign aligned = product_2[PRODUCT-1:7] >> shift_2;
  assign lost_mask = ~({(PRODUCT-7){1'b1}} << shift_2);
  assign sticky = (|product_2[6:0]) | (|(product_2[PRODUCT-1:7] & lost_mask));
  assign round_away = sticky & (sign_2 ^ ROUND_UP);

  // stage 3
  logic [PRODUCT-8:0] magnitude_3;
  logic round_3;
  logic sign_3;
  logic zero_3;
  logic nonfinite_3;
  logic large_3;
  logic header_3;

  always_ff @(posedge clk) begin
    magnitude_3 <= zero_2 ? '0 : aligned;
    round_3 <= round_away & ~zero_2;
    sign_3 <= sign_2 & ~zero_2;
    zero_3 <= zero_2;
    nonfinite_3 <= nonfinite_2;
    large_3 <= large_2;
    header_3 <= header_2;
  end

  // The range check works on the magnitude, so rounding, sign and offset share
  // one adder. A header is checked with its sign restored, because the limit
  // applies to F(o*s) and not to its negation.
  logic range_sign;
  logic out_of_range;
  logic [40:0] offset;
  logic [40:0] offset_term;
  logic [40:0] grid_sum;

  assign range_sign = sign_3 ^ header_3;
  assign out_of_range = range_sign
    ? magnitude_3[40] | (magnitude_3[39] & ((|magnitude_3[38:0]) | round_3))
    : (|magnitude_3[40:39]) | ((&magnitude_3[38:0]) & round_3);
  assign offset_term = header_3 ? '0 : offset;
  assign grid_sum = (magnitude_3 ^ {41{sign_3}}) + offset_term + {40'b0, round_3 ^ sign_3};

  // A header runs with its product negated, so its sum is the negated offset
  // of this side (-u_hi for a minimum, -u_lo for a maximum). It loads on the
  // edge where the header enters stage 4, in time for a box right behind it.
  logic offset_clk;

  bvh_clock_gate u_gate_offset (
    .clk          (clk),
    .enable       (header_3),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (header_3)
      offset <= grid_sum;
  end

  // stage 4, whole cells only
  logic [40:8] grid;

  always_ff @(posedge clk) begin
    grid <= grid_sum[40:8];
    fault <= nonfinite_3 | (large_3 & ~zero_3) | out_of_range;
  end

  // cell number
  assign grid_cell = force_full ? (ROUND_UP ? 12'd4095 : 12'd0)
    : grid[40] ? 12'd0
    : (grid[39:20] != '0) ? 12'd4095
    : grid[19:8];

endmodule
