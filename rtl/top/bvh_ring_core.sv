module bvh_ring_core
  import bvh_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        refusing,
  input  logic        refusal_seen,
  input  logic        ring_resetting,
  output logic [31:0] response_data,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    ISSUE,
    CAPTURE,
    HOLD
  } state_t;

  logic request_seen;
  logic echo_seen;
  logic ring_reset_seen;
  logic blocked;
  logic release_block;

  bvh_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  bvh_sync u_echo_sync (
    .clk (clk),
    .d   (refusal_seen),
    .q   (echo_seen)
  );

  bvh_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_resetting),
    .q   (ring_reset_seen)
  );

  // A request still high from before a core reset must not run after it, so
  // the core stays blocked until the ring side has seen the refusal, or is in
  // reset itself, and the request is low. refusing is a four-phase handshake
  // with its echo, so the ring side sees every reset however short.
  assign release_block = refusing & ~core_reset & ~request_seen & (echo_seen | ring_reset_seen);

  always_ff @(posedge clk) begin
    if (core_reset)
      blocked <= 1'b1;
    else if (release_block)
      blocked <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (release_block)
      refusing <= 1'b0;
    else if ((core_reset || blocked) && !echo_seen)
      refusing <= 1'b1;
  end

  // handshake, abandoned during a ring reset so that no late acknowledge
  // can answer the first request after it
  state_t state;
  logic   accept;

  assign accept = (state == WAIT_REQUEST) & request_seen & ~blocked;

  always_ff @(posedge clk) begin
    if (core_reset || ring_reset_seen) begin
      state <= WAIT_REQUEST;
      reg_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (accept) begin
            reg_valid <= 1'b1;
            state <= ISSUE;
          end
        end
        ISSUE: begin
          reg_valid <= 1'b0;
          state <= CAPTURE;
        end
        CAPTURE: begin
          acknowledge <= 1'b1;
          state <= HOLD;
        end
        HOLD: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= WAIT_REQUEST;
          end
        end
        default: begin
          state <= WAIT_REQUEST;
        end
      endcase
    end
  end

  // access registers, sampled once the request is seen
  logic access_clk;

  bvh_clock_gate u_access_gate (
    .clk          (clk),
    .enable       (accept),
    .reset_active (core_reset),
    .scan_en      (scan_en),
    .gclk         (access_clk)
  );

  always_ff @(posedge access_clk) begin
    reg_write <= request_write;
    reg_addr <= request_address;
    reg_wdata <= request_data;
  end

  // read data, held until the request falls and through a core reset, so
  // that an acknowledge the ring side took before the reset answers with
  // the value read before it; the register has no reset
  logic response_clk;

  bvh_clock_gate u_response_gate (
    .clk          (clk),
    .enable       ((state == CAPTURE) & ~core_reset),
    .reset_active (1'b0),
    .scan_en      (scan_en),
    .gclk         (response_clk)
  );

  always_ff @(posedge response_clk)
    response_data <= reg_rdata;

endmodule
