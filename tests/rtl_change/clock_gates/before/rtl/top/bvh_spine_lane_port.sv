module bvh_spine_lane_port
  import bvh_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic [2:0]                 phase,
  input  logic                       start,
  input  logic [2:0]                 pass,
  input  logic [COUNT_WIDTH-1:0]     count,
  input  logic                       box_valid,
  input  logic [2*CHANNEL_WIDTH-1:0] box_word,
  input  logic [1:0]                 port_valid,
  input  logic [2*CHANNEL_WIDTH-1:0] port_data,
  input  logic [2*KEY_WIDTH+1:0]     boundary,
  input  logic [1:0]                 read_valid,
  input  logic [2*CHANNEL_WIDTH-1:0] read_data,
  input  logic [1:0]                 credit,
  input  logic                       offs_valid_next,
  input  logic [INDEX_WIDTH-1:0]     offs_value_next,
  output logic                       hist_valid_q,
  output logic [9:0]                 hist_count_q,
  output logic                       done_q,
  output logic                       idle_q,
  output logic                       error_q,
  output logic                       root_valid_q,
  output logic [INDEX_WIDTH-1:0]     root_index_q,
  output logic                       traffic,
  output logic                       lane_rst_n,
  output logic [1:0]                 xi_valid,
  output logic [2*CHANNEL_WIDTH-1:0] xi_data,
  input  logic                       hist_valid,
  input  logic [9:0]                 hist_count,
  output logic                       offs_valid,
  output logic [INDEX_WIDTH-1:0]     offs_value,
  output logic [2:0]                 ctl_phase,
  output logic                       ctl_start,
  output logic [2:0]                 ctl_pass,
  output logic [COUNT_WIDTH-1:0]     ctl_count,
  output logic [1:0]                 ctl_credit,
  input  logic                       ctl_done,
  input  logic                       ctl_idle,
  input  logic                       ctl_error,
  input  logic                       ctl_root_valid,
  input  logic [INDEX_WIDTH-1:0]     ctl_root_index
);

  // the lane registers its reset once more, matching the spine's two stages
  always_ff @(posedge clk)
    lane_rst_n <= core_rst_n;

  // wide data registers run only during a build
  logic data_clk;

  bvh_clock_gate u_gate (
    .clk          (clk),
    .enable       (phase != PHASE_IDLE),
    .reset_active (~rst_n),
    .scan_en      (scan_en),
    .gclk         (data_clk)
  );

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_phase <= PHASE_IDLE;
      ctl_start <= 1'b0;
      ctl_credit <= '0;
    end else begin
      ctl_phase <= phase;
      ctl_start <= start;
      ctl_credit <= credit;
    end
  end

  always_ff @(posedge clk) begin
    ctl_pass <= pass;
    ctl_count <= count;
  end

  // inbound sources by phase; the crossbar drives zeros when it grants nothing
  logic                       load_select;
  logic                       boundary_select;
  logic                       pack_select;
  logic [1:0]                 xi_valid_next;
  logic [2*CHANNEL_WIDTH-1:0] xi_data_next;

  assign load_select = phase == PHASE_LOAD;
  assign boundary_select = start && phase == PHASE_REFIT;
  assign pack_select = phase == PHASE_PACK;

  assign xi_valid_next = port_valid | {1'b0, load_select & box_valid} | ({2{pack_select}} & read_valid);

  assign xi_data_next = port_data
                      | ({2*CHANNEL_WIDTH{load_select}} & box_word)
                      | ({2*CHANNEL_WIDTH{boundary_select}} & (2*CHANNEL_WIDTH)'(boundary))
                      | ({2*CHANNEL_WIDTH{pack_select}} & read_data);

  always_ff @(posedge clk) begin
    if (!rst_n)
      xi_valid <= '0;
    else
      xi_valid <= xi_valid_next;
  end

  always_ff @(posedge data_clk)
    xi_data <= xi_data_next;

  // histogram and offsets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_valid_q <= 1'b0;
      offs_valid <= 1'b0;
    end else begin
      hist_valid_q <= hist_valid;
      offs_valid <= offs_valid_next;
    end
  end

  always_ff @(posedge data_clk) begin
    hist_count_q <= hist_count;
    offs_value <= offs_value_next;
  end

  // lane status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      idle_q <= 1'b0;
      error_q <= 1'b0;
      root_valid_q <= 1'b0;
    end else begin
      done_q <= ctl_done;
      idle_q <= ctl_idle;
      error_q <= ctl_error;
      root_valid_q <= ctl_root_valid;
    end
  end

  always_ff @(posedge clk)
    root_index_q <= ctl_root_index;

  // Offsets are left out: a start issued after the last offset reaches the
  // lane behind it, which is all that the lane needs.
  assign traffic = (|xi_valid) | ctl_start;

endmodule
