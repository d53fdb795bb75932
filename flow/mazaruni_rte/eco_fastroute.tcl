# Global routing of an ECO round guides only the nets that the round rips
# up, since detailed routing keeps every other wire. With the base flow's
# derating (fastroute.tcl) the first round of release 1.1 left 10 units of
# overflow above the spine's top (GRT-0116), where the router had used the
# room that the derating holds back, so the rounds derate by half as much.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3-Metal5 0.06
