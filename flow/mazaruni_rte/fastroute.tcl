# Signals on Metal2 to Metal5, derated by 0.2 on Metal2, which carries the
# cells' pins, and by 0.12 above; the top's own area has no supply straps
# below TopMetal1. With 0.15 above, the top with 32-word lane FIFOs across
# the north band left one unit of overflow on Metal4 after 30 iterations, at
# the west edge beside the register file, and the router asked for 0.12. With 0.3 on Metal2 and Metal3, global routing left 18
# units of overflow after 30 iterations, all where the spine meets the north
# band beside the northern quadrants' corners. The partition's 0.65 and 0.5
# on Metal2 and Metal3, tried over the bands only, did not converge in 30
# iterations (see the back end run record).
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-Metal5 0.12
