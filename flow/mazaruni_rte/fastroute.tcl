# Signals on Metal2 to Metal5, derated by 0.2 on Metal2, which carries the
# cells' pins, and by 0.15 above. The top's own area has no supply straps
# below TopMetal1, and its cells fill a quarter of the core. With 0.3 on
# Metal2 and Metal3, global routing left 18 units of overflow after 30
# iterations, all where the spine meets the north band beside the northern
# quadrants' corners (see the back end run record).
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3-Metal5 0.15
