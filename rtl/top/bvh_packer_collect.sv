module bvh_packer_collect #(
  parameter logic [1:0] GROUP = 2'd0
) (
  input  logic          clk,
  input  logic          enable,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          clear,

  input  logic [3:0]    context_done,
  input  logic [3:0]    prefer,
  input  logic [3:0]    resume_ok,
  output logic [3:0]    take,
  output logic [3:0]    resume,
  input  logic [43:0]   context_out,
  input  logic [15:0]   context_class,
  input  logic [3:0]    context_mode_s,
  input  logic [11:0]   context_count,
  input  logic [31:0]   context_order,
  input  logic [143:0]  context_origin,
  input  logic [47:0]   context_exponent,
  input  logic [1151:0] context_box,
  input  logic [15:0]   context_leaf,
  input  logic [175:0]  context_index,
  input  logic [63:0]   context_size,
  input  logic [7:0]    context_follow,

  output logic          valid,
  input  logic          taken,
  output logic [1:0]    source,
  output logic          continued,
  output logic [1:0]    follow,
  output logic [10:0]   out_index,
  output logic [3:0]    node_class,
  output logic          mode_s,
  output logic [2:0]    child_count,
  output logic [7:0]    child_order,
  output logic [35:0]   origin,
  output logic [11:0]   exponent,
  output logic [287:0]  slot_box,
  output logic [3:0]    slot_leaf,
  output logic [43:0]   slot_index,
  output logic [15:0]   slot_size,
  output logic [11:0]   lane_pushes,
  output logic [2:0]    minor_count,
  output logic [2:0]    growing_count
);

  logic unit_clk;

  bvh_clock_gate u_unit_gate (
    .clk          (clk),
    .enable       (enable),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (unit_clk)
  );

  // one finished context of the group, taken only into an empty register
  logic [1:0] pointer;
  logic [1:0] chosen;
  logic       any_done;

  always_comb begin
    any_done = 1'b0;
    chosen = pointer;
    for (int i = 3; i >= 0; i--) begin
      logic [1:0] candidate;
      candidate = pointer + 2'(i);
      if (context_done[candidate]) begin
        any_done = 1'b1;
        chosen = candidate;
      end
    end
    for (int k = 3; k >= 0; k--)
      if (prefer[k])
        chosen = 2'(k);
    for (int k = 0; k < 4; k++) begin
      take[k] = !valid && any_done && chosen == 2'(k);
      resume[k] = take[k] && resume_ok[k];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n || clear) begin
      valid <= 1'b0;
      pointer <= 2'd0;
    end else begin
      if (|take) begin
        valid <= 1'b1;
        pointer <= chosen + 2'd1;
      end else if (taken) begin
        valid <= 1'b0;
      end
    end
  end

  // held record of the taken context
  logic hold_clk;

  bvh_clock_gate u_gate (
    .clk          (clk),
    .enable       (enable && |take),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    source <= chosen;
    continued <= |resume;
    for (int k = 0; k < 4; k++)
      if (chosen == 2'(k)) begin
        follow <= context_follow[2 * k +: 2];
        out_index <= context_out[11 * k +: 11];
        node_class <= context_class[4 * k +: 4];
        mode_s <= context_mode_s[k];
        child_count <= context_count[3 * k +: 3];
        child_order <= context_order[8 * k +: 8];
        origin <= context_origin[36 * k +: 36];
        exponent <= context_exponent[12 * k +: 12];
        slot_box <= context_box[288 * k +: 288];
        slot_leaf <= context_leaf[4 * k +: 4];
        slot_index <= context_index[44 * k +: 44];
        slot_size <= context_size[16 * k +: 16];
      end
  end

  // Children of the held node by kind and growing children by lane, counted
  // here so that stage b only adds them to the list counts.
  always_comb begin
    logic [1:0] continued_slot;
    continued_slot = 2'd0;
    for (int position = 0; position < 4; position++)
      if (follow == 2'(position))
        continued_slot = child_order[2 * position +: 2];
    lane_pushes = 12'd0;
    minor_count = 3'd0;
    growing_count = 3'd0;
    for (int slot = 0; slot < 4; slot++) begin
      logic internal;
      logic [1:0] lane;
      internal = 3'(slot) < child_count && !slot_leaf[slot] && !(continued && continued_slot == 2'(slot));
      lane = mode_s ? GROUP : slot_index[11 * slot + 9 +: 2];
      if (internal && slot_size[4 * slot +: 4] <= 4'd2)
        minor_count = minor_count + 3'd1;
      if (internal && slot_size[4 * slot +: 4] > 4'd2) begin
        growing_count = growing_count + 3'd1;
        for (int l = 0; l < 4; l++)
          if (lane == 2'(l))
            lane_pushes[3 * l +: 3] = lane_pushes[3 * l +: 3] + 3'd1;
      end
    end
  end

endmodule
