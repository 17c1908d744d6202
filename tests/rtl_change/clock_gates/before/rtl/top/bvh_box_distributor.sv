module bvh_box_distributor (
  input  logic         clk,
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

  import bvh_pkg::*;

  function automatic logic [1:0] residue_sum(logic [1:0] left, logic [1:0] right);
    logic [2:0] sum;
    sum = 3'(left) + 3'(right);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  // value mod 3 from its base-4 digits, since 4 is 1 mod 3
  function automatic logic [1:0] residue_of(logic [9:0] value);
    logic [1:0] digit [5];
    for (int index = 0; index < 5; index++)
      digit[index] = (value[2 * index +: 2] == 2'd3) ? 2'd0 : value[2 * index +: 2];
    return residue_sum(residue_sum(residue_sum(digit[0], digit[1]), residue_sum(digit[2], digit[3])), digit[4]);
  endfunction

  logic reset_active;

  assign reset_active = !rst_n;

  // Every line leaves in one cycle and sends at most one box to each lane,
  // so a line is never refused.
  assign line_ready = 1'b1;

  // place of the line in its group
  // Eight boxes fill the three lines 3m to 3m+2 of group m. Box 8m+2 straddles
  // boundary 3m and box 8m+5 boundary 3m+1.
  logic        header;
  logic [9:0]  box_line;
  logic [1:0]  index_residue;
  logic [7:0]  group;
  logic [1:0]  group_line;

  assign header = line_index == 10'd0;
  assign box_line = line_index - 10'd1;

  // box_line * 683 / 2048 is box_line / 3 for box_line below 2048
  assign group = 8'((21'(box_line) * 21'd683) >> 11);

  // The remainder selects the fragment multiplexers, so it is formed from
  // the line index directly instead of from the slower quotient.
  assign index_residue = residue_of(line_index);
  assign group_line = (index_residue == 2'd0) ? 2'd2 : index_residue - 2'd1;

  // fragment store
  // Boundary 3m uses SRAM 0 and boundary 3m+1 SRAM 1, both at address m.
  // Each part is written when it arrives, and the write returns the old word,
  // which is the other part when that came first. The flags below tell which
  // case it was.
  assign frag_ce[0] = line_valid && !header && (group_line != 2'd2);
  assign frag_ce[1] = line_valid && !header && (group_line != 2'd0);
  assign frag_we = frag_ce;
  assign frag_addr = {group, group};
  assign frag_wdata[127:0] = (group_line == 2'd1) ? line_data[127:0] : line_data[511:384];
  assign frag_wdata[255:128] = (group_line == 2'd2) ? line_data[127:0] : line_data[511:384];

  // output stage
  logic         out_valid;
  logic         out_header;
  logic [7:0]   out_group;
  logic [1:0]   out_group_line;
  logic [511:0] out_data;
  logic         line_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= line_valid;
    out_header <= header;
    out_group <= group;
    out_group_line <= group_line;
  end

  bvh_clock_gate u_line_gate (
    .clk          (clk),
    .enable       (line_valid),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    out_data <= line_data;
  end

  // waiting fragments, low for box 8m+2 and high for box 8m+5
  logic [255:0] waiting_low;
  logic [255:0] waiting_high;
  logic [15:0]  select_upper;
  logic [15:0]  select_lower;
  logic [255:0] group_select;
  logic         stored_low;
  logic         stored_high;
  logic [127:0] word_low;
  logic [127:0] word_high;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      select_upper[index] = out_group[7:4] == 4'(index);
      select_lower[index] = out_group[3:0] == 4'(index);
    end
    for (int index = 0; index < 256; index++)
      group_select[index] = select_upper[index / 16] && select_lower[index % 16];
  end

  assign stored_low = |(waiting_low & group_select);
  assign stored_high = |(waiting_high & group_select);
  assign word_low = frag_rdata[127:0];
  assign word_high = frag_rdata[255:128];

  // box index and presence per lane
  logic [11:0]  count_q;
  logic [10:0]  box_index [LANES];
  logic [3:0]   in_range;
  logic [3:0]   present;

  assign box_index[0] = {out_group, out_group_line == 2'd1, 2'd0};
  assign box_index[1] = {out_group, out_group_line != 2'd0, 2'd1};
  assign box_index[2] = {out_group, out_group_line == 2'd2, 2'd2};
  assign box_index[3] = {out_group, out_group_line == 2'd2, 2'd3};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      in_range[lane] = 12'(box_index[lane]) < count_q;
  end

  assign present[0] = out_group_line != 2'd2;
  assign present[1] = (out_group_line == 2'd0) || stored_high;
  assign present[2] = (out_group_line == 2'd2) || stored_low;
  assign present[3] = out_group_line != 2'd0;

  // box values per lane
  logic [191:0] box_data [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      box_data[lane] = out_data[191:0];
    if (!out_header) begin
      case (out_group_line)
        2'd0: begin
          box_data[1] = out_data[383:192];
          box_data[2] = {word_low[63:0], out_data[511:384]};
        end
        2'd1: begin
          box_data[0] = out_data[447:256];
          box_data[1] = {word_high, out_data[511:448]};
          box_data[2] = {out_data[63:0], word_low};
          box_data[3] = out_data[255:64];
        end
        default: begin
          box_data[1] = {out_data[127:0], word_high[127:64]};
          box_data[2] = out_data[319:128];
          box_data[3] = out_data[511:320];
        end
      endcase
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      box_valid[lane] = out_valid && (out_header || (present[lane] && in_range[lane]));
      box_word[248 * lane +: 248] = {44'd0, out_header, box_index[lane], box_data[lane]};
    end
  end

  // fragment flags
  // A flag is set by the first part of its box and cleared by the second, so
  // the flags are all clear again at the end of every load.
  logic flip_low;
  logic flip_high;
  logic flag_gclk;

  assign flip_low = out_valid && !out_header && (out_group_line != 2'd2) && in_range[2];
  assign flip_high = out_valid && !out_header && (out_group_line != 2'd0) && in_range[1];

  bvh_clock_gate u_flag_gate (
    .clk          (clk),
    .enable       (out_valid),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .gclk         (flag_gclk)
  );

  always_ff @(posedge flag_gclk) begin
    if (!rst_n) begin
      waiting_low <= '0;
      waiting_high <= '0;
    end else begin
      waiting_low <= waiting_low ^ (group_select & {256{flip_low}});
      waiting_high <= waiting_high ^ (group_select & {256{flip_high}});
    end
  end

  // lines still to come, the header included
  logic [9:0]  line_total;
  logic [9:0]  lines_left;

  assign line_total = 10'((13'(count) * 13'd3 + 13'd7) >> 3);

  always_ff @(posedge clk) begin
    if (start)
      count_q <= count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lines_left <= '0;
    else if (start)
      lines_left <= line_total + 10'd1;
    else if (out_valid)
      lines_left <= lines_left - 10'd1;
  end

  assign done = lines_left == 10'd0;

endmodule
