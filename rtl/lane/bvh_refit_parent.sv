module bvh_refit_parent (
  input  logic [10:0] first,
  input  logic [10:0] before_first,
  input  logic [10:0] last,
  input  logic        at_start,
  input  logic        at_end,
  input  logic [5:0]  first_prefix,
  input  logic [5:0]  last_prefix,
  output logic        root,
  output logic        side,
  output logic [10:0] parent,
  output logic [10:0] far,
  output logic [5:0]  far_prefix
);

  // The caller registers before_first (first - 1), at_start (first == 0) and
  // at_end (last == count - 1) one stage ahead. first_prefix is
  // cpl(first - 1) and last_prefix is cpl(last), and neither is looked at
  // where it does not exist.
  logic to_last;

  assign root = at_start & at_end;
  assign to_last = at_start | (~at_end & (last_prefix > first_prefix));

  assign side = ~to_last;
  assign parent = to_last ? last : before_first;
  assign far = to_last ? first : last;
  assign far_prefix = to_last ? first_prefix : last_prefix;

endmodule
