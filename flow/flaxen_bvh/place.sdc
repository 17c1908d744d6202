# Constraints of the top's placement stages: the functional constraints, and
# a model of the clock gates' lead while the clocks are still ideal.
#
# With ideal clocks every clock pin takes the edge at once, so a clock gate's
# enable seems to have the whole cycle. Once the tree stands, each gate takes
# its clock its own subtree ahead of its registers, and the enable loses that
# time: in the tree of run 53 the gates led their registers by 75 to 106 ps
# with up to 32 registers (median 82), 92 to 107 ps with up to 64 (95),
# 92 to 154 ps with up to 128 (134) and 136 to 246 ps with more (170 and 210
# in two groups) (runs/top-clock.rst, run 53). Placement and its repair saw
# none of it and left enables of up to 330 ps too slow, with long wires and
# weak buffers. Here each gate's clock pin is clocked early by the lead for
# its number of registers, and its registers at the edge again, so that
# placement works on the enables with the time they will have. Only the
# placement stages read this file; the clock tree stage and everything after
# it read the functional constraints alone, with propagated clocks.

source [file dirname [info script]]/../../constraints/flaxen_bvh.func.sdc

# register count up to which a lead applies, and the lead in ps
set gate_leads {32 80 64 95 128 135 1000000 190}

foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set count [llength $loads]
  foreach {limit lead} $gate_leads {
    if {$count <= $limit} {
      break
    }
  }
  set_clock_latency -$lead [get_pins -of_objects $gate -filter "name == CLK"]
  if {$count > 0} {
    set_clock_latency 0 $loads
  }
}
