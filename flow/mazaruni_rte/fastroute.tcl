# signals on Metal2 to Metal5, each derated by 0.3; the stronger derating of
# Metal2 and Metal3 left more overflow in the north band and the spine
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
