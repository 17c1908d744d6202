// Pack accounting: D + R of the stack limit (the number of growing entries
// on the lists and the stack plus the reservations of the growing nodes in
// flight) with the registered room flags that the pops and continuations
// read, and the growing nodes in flight for each lane with the flags of none
// and of exactly one in flight.
//
// The room flags are not compared from the load in the cycle that spends
// them. Each cycle forms the flags for every step that the cycle can take
// (-1 to 4 entries, from registers only) and the pop or continuation that
// happens picks one of them, so the decision's path ends at a register
// without an adder or a comparator (placed timing of the load loop,
// runs/top-placement.rst). The load itself is held as the value after the
// previous cycle's release plus that cycle's step, added in the next cycle.
// Assertion room_is_load states that the flags equal the compares of the
// load; tests/rtl_change/load_room proves it and the equality with the
// earlier single-register load. The counts in flight are formed the same
// way: for no continuation and for one in each lane, picked by the one that
// happens.
module bvh_packer_load #(
  parameter int STACK_LIMIT = 61,
  parameter int CONTEXTS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  // the launch cycle sets the load to the root's reservation
  input  logic                  launch,
  input  logic [2:0]            launch_reserve,
  input  logic                  launch_growing,
  input  logic [1:0]            launch_lane,
  // unused reservation of a finished node, handed back this cycle
  input  logic [2:0]            release_reserve,
  input  logic [3:0]            release_group,
  // a growing pop of a lane, with the reservation of the lane's top entry
  input  logic [3:0]            pop,
  input  logic [11:0]           pop_reserve,
  // a continuation with a growing child, with the child's reservation
  input  logic [CONTEXTS-1:0]   resume,
  input  logic [3*CONTEXTS-1:0] resume_reserve,
  output logic [3:0]            room,
  output logic [7:0]            load,
  output logic [3:0]            growing_flight [4],
  output logic                  nothing_growing,
  output logic                  single_growing
);

  // room[k]: a pop or continuation with the k-th reservation (0, 1, 3, 4)
  // keeps D + R within the limit
  function automatic logic [3:0] room_at(input logic [7:0] value);
    room_at[0] = value <= 8'(STACK_LIMIT + 1);
    room_at[1] = value <= 8'(STACK_LIMIT);
    room_at[2] = value <= 8'(STACK_LIMIT - 2);
    room_at[3] = value <= 8'(STACK_LIMIT - 3);
  endfunction

  logic [7:0] load_prior;
  logic [3:0] load_step;
  logic [7:0] base;
  logic [3:0] room_after [6];
  logic [3:0] step_next;
  logic [3:0] room_next;
  logic       any_step;

  // load_step is two's complement, -1 to 4
  assign load = load_prior + {{4{load_step[3]}}, load_step};
  assign base = load - {5'd0, release_reserve};

  // room_after[s] holds the flags for a step of s - 1 entries
  always_comb begin
    for (int s = 0; s < 6; s++)
      room_after[s] = room_at(8'(base + 8'(s) - 8'd1));
  end

  // At most one pop or continuation a cycle (assertion one_step_a_cycle in
  // the packer), so the chosen step's flags and size are an AND-OR of the
  // one-hot decision. A pop takes the entry off its list (step r - 1), a
  // continuation does not (step r).
  always_comb begin
    step_next = 4'd0;
    room_next = 4'd0;
    for (int g = 0; g < 4; g++) begin
      step_next = step_next | ({4{pop[g]}} & (4'(pop_reserve[3 * g +: 3]) - 4'd1));
      room_next = room_next | ({4{pop[g]}} & room_after[pop_reserve[3 * g +: 3]]);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      step_next = step_next | ({4{resume[c]}} & 4'(resume_reserve[3 * c +: 3]));
      room_next = room_next | ({4{resume[c]}} & room_after[resume_reserve[3 * c +: 3] + 3'd1]);
    end
    any_step = |pop || |resume;
    room_next = room_next | ({4{!any_step}} & room_after[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      load_prior <= 8'd0;
      load_step <= 4'd0;
      room <= room_at(8'd0);
    end else if (launch) begin
      // nothing is in flight in the launch cycle, the cycle after start
      load_prior <= {5'd0, launch_reserve};
      load_step <= 4'd0;
      room <= room_at({5'd0, launch_reserve});
    end else begin
      load_prior <= base;
      load_step <= step_next;
      room <= room_next;
    end
  end

  // growing nodes in flight: each lane's count after this cycle's release,
  // plus one for a pop or a continuation in the lane
  logic [3:0] flight_early [4];
  logic [3:0] flight_more [4];
  logic [3:0] resume_group;
  logic [4:0] total_early;
  logic [4:0] total_more [4];
  logic       none_early;
  logic [3:0] none_more;
  logic       any_pop;
  logic       any_resume;
  logic       none_next;
  logic       one_next;
  logic       zero_next;

  always_comb begin
    total_early = 5'd0;
    none_early = 1'b1;
    for (int g = 0; g < 4; g++) begin
      flight_early[g] = growing_flight[g] - {3'd0, release_group[g]};
      flight_more[g] = flight_early[g] + 4'd1;
      resume_group[g] = |resume[CONTEXTS / 4 * g +: CONTEXTS / 4];
      total_early = total_early + {1'b0, flight_early[g]};
      if (flight_early[g] != 4'd0)
        none_early = 1'b0;
    end
    for (int g = 0; g < 4; g++) begin
      total_more[g] = total_early - {1'b0, flight_early[g]} + {1'b0, flight_more[g]};
      none_more[g] = flight_more[g] == 4'd0;
      for (int h = 0; h < 4; h++)
        if (h != g && flight_early[h] != 4'd0)
          none_more[g] = 1'b0;
    end
    // a continuation adds one node in flight to its lane, a pop adds one
    // after the count is taken
    any_pop = |pop;
    any_resume = |resume_group;
    none_next = !any_resume && none_early;
    zero_next = !any_resume && total_early == 5'd0;
    one_next = !any_resume && total_early == 5'd1;
    for (int g = 0; g < 4; g++) begin
      none_next = none_next || (resume_group[g] && none_more[g]);
      zero_next = zero_next || (resume_group[g] && total_more[g] == 5'd0);
      one_next = one_next || (resume_group[g] && total_more[g] == 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      nothing_growing <= 1'b1;
      single_growing <= 1'b0;
      for (int g = 0; g < 4; g++)
        growing_flight[g] <= 4'd0;
    end else if (launch) begin
      nothing_growing <= !launch_growing;
      single_growing <= launch_growing;
      if (launch_growing)
        growing_flight[launch_lane] <= 4'd1;
    end else begin
      for (int g = 0; g < 4; g++)
        growing_flight[g] <= resume_group[g] || pop[g] ? flight_more[g] : flight_early[g];
      nothing_growing <= none_next && !any_pop;
      single_growing <= any_pop ? zero_next : one_next;
    end
  end

  // assertions hold from the first reset on, not from power-up
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen)
      room_is_load: assert (room == room_at(load));
  end

endmodule
