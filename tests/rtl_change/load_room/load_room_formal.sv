// Harness for tests/rtl_change/load_room: the pack accounting of
// bvh_packer_load against the single-register accounting that the packer
// had before it (kept here as the reference, as it stood in commit 8a0e449),
// for any inputs with at most one pop or continuation a cycle (assertion
// one_step_a_cycle in the packer) and reservations of 0 to 4 (the range of
// the packer's reserve function).
module load_room_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        launch,
  input logic [2:0]  launch_reserve,
  input logic        launch_growing,
  input logic [1:0]  launch_lane,
  input logic [2:0]  release_reserve,
  input logic [3:0]  release_group,
  input logic [3:0]  pop,
  input logic [11:0] pop_reserve,
  input logic [15:0] resume,
  input logic [47:0] resume_reserve
);
  localparam int STACK_LIMIT = 61;

  logic [3:0] room;
  logic [7:0] load;
  logic [3:0] growing_flight [4];
  logic       nothing_growing;
  logic       single_growing;

  bvh_packer_load #(.STACK_LIMIT(STACK_LIMIT), .CONTEXTS(16)) u_load (.*);

  // the design starts in reset
  logic first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*) begin
    if (first)
      starts_in_reset: assume (!rst_n);
    one_step: assume ((({pop, resume}) & ({pop, resume} - 20'd1)) == 20'd0);
    launch_reserve_range: assume (launch_reserve <= 3'd4);
    for (int g = 0; g < 4; g++)
      assume (pop_reserve[3 * g +: 3] <= 3'd4);
    for (int c = 0; c < 16; c++)
      assume (resume_reserve[3 * c +: 3] <= 3'd4);
  end

  // reference: the earlier accounting
  logic [7:0] ref_load;
  logic [3:0] ref_flight [4];
  logic       ref_nothing;
  logic       ref_single;
  logic [3:0] ref_room;
  logic [2:0] ref_resume_reserve;
  logic [3:0] ref_resume_group;
  logic [7:0] ref_settle;
  logic [3:0] ref_growing_settle [4];
  logic [4:0] ref_settle_total;
  logic       ref_settle_none;

  always @(*) begin
    ref_room[0] = ref_load <= 8'(STACK_LIMIT + 1);
    ref_room[1] = ref_load <= 8'(STACK_LIMIT);
    ref_room[2] = ref_load <= 8'(STACK_LIMIT - 2);
    ref_room[3] = ref_load <= 8'(STACK_LIMIT - 3);
    ref_resume_reserve = 3'd0;
    for (int g = 0; g < 4; g++)
      ref_resume_group[g] = |resume[4 * g +: 4];
    for (int c = 0; c < 16; c++)
      if (resume[c])
        ref_resume_reserve = resume_reserve[3 * c +: 3];
    ref_settle = ref_load + {5'd0, ref_resume_reserve} - {5'd0, release_reserve};
    ref_settle_none = 1'b1;
    ref_settle_total = 5'd0;
    for (int g = 0; g < 4; g++) begin
      ref_growing_settle[g] = ref_flight[g] + {3'b0, ref_resume_group[g]} - {3'b0, release_group[g]};
      ref_settle_total = ref_settle_total + {1'b0, ref_growing_settle[g]};
      if (ref_growing_settle[g] != 4'd0)
        ref_settle_none = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      ref_load <= 8'd0;
      ref_nothing <= 1'b1;
      ref_single <= 1'b0;
      for (int g = 0; g < 4; g++)
        ref_flight[g] <= 4'd0;
    end else if (launch) begin
      ref_load <= {5'd0, launch_reserve};
      ref_nothing <= !launch_growing;
      ref_single <= launch_growing;
      if (launch_growing)
        ref_flight[launch_lane] <= 4'd1;
    end else begin
      ref_load <= ref_settle;
      for (int g = 0; g < 4; g++)
        if (pop[g])
          ref_load <= ref_settle - 8'd1 + {5'd0, pop_reserve[3 * g +: 3]};
      for (int g = 0; g < 4; g++)
        ref_flight[g] <= ref_growing_settle[g] + {3'b0, pop[g]};
      ref_nothing <= ref_settle_none && !(|pop);
      ref_single <= |pop ? ref_settle_total == 5'd0 : ref_settle_total == 5'd1;
    end
  end

  always @(*) begin
    if (!first) begin
      load_equal: assert (load == ref_load);
      room_equal: assert (room == ref_room);
      nothing_equal: assert (nothing_growing == ref_nothing);
      single_equal: assert (single_growing == ref_single);
      for (int g = 0; g < 4; g++)
        assert (growing_flight[g] == ref_flight[g]);
    end
  end
endmodule
