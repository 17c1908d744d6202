module bvh_refit_queue #(
  parameter int WIDTH = 112,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data
);

  // The head sits in its own register, so that the arbiters behind the queue
  // start from flip-flops. The other entries form a ring.
  localparam int RING = DEPTH - 1;
  localparam int POINTER_WIDTH = (RING > 1) ? $clog2(RING) : 1;
  localparam int STORED_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(RING - 1);

  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [STORED_WIDTH-1:0] stored;
  logic [RING-1:0][WIDTH-1:0] entries;
  logic load;
  logic from_ring;
  logic bypass;
  logic write_ring;

  assign load = pop | ~head_valid;
  assign from_ring = load & (stored != '0);
  assign bypass = load & (stored == '0) & push;
  assign write_ring = push & ~bypass;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write_ring)
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      if (from_ring)
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      if (write_ring & ~from_ring)
        stored <= stored + 1'b1;
      else if (from_ring & ~write_ring)
        stored <= stored - 1'b1;
      head_valid <= from_ring | bypass | (head_valid & ~pop);
    end
  end

  // head
  logic head_clk;

  bvh_clock_gate u_gate_head (
    .clk          (clk),
    .enable       (from_ring | bypass),
    .reset_active (!rst_n),
    .scan_en      (scan_en),
    .gclk         (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (stored != '0) ? entries[read_pointer] : push_data;
  end

  // ring
  for (genvar e = 0; e < RING; e++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    bvh_clock_gate u_gate (
      .clk          (clk),
      .enable       (write_ring && write_pointer == POINTER_WIDTH'(e)),
      .reset_active (!rst_n),
      .scan_en      (scan_en),
      .gclk         (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[e] = value;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(write_ring & ~from_ring & (stored == STORED_WIDTH'(RING))));
      no_underflow: assert (!(pop & ~head_valid));
    end
  end

endmodule
