# Global routing of an ECO round guides only the nets that the round rips
# up, since detailed routing keeps every other wire. On trial 8 of release
# 1.1 the first round left 10 units of overflow above the spine's top with
# the base flow's derating (fastroute.tcl) and 5 with half of it, in gcells
# whose edges the kept wires had already filled (GRT-0116). The rounds
# therefore derate by half as much and route with -allow_congestion, so that
# detailed routing, which rips up and reroutes locally, settles the few
# gcells that remain over; its own violation count still stops the round.
# Antenna repair routes again incrementally and must allow the same, or the
# detailed route after it refuses the guides (DRT-0352).
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3-Metal5 0.06
if {[info commands global_route_checked] eq ""} {
  rename global_route global_route_checked
  proc global_route {args} {
    global_route_checked -allow_congestion {*}$args
  }
}
if {[info commands repair_antennas_checked] eq ""} {
  rename repair_antennas repair_antennas_checked
  proc repair_antennas {args} {
    repair_antennas_checked -allow_congestion {*}$args
  }
}
