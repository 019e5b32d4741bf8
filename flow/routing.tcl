# ------------------------------------------------------------------
# routing.tcl  Signal layers and global routing capacity
# ------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5

# Reserve more of Metal2, where pin access crowds, so that detailed
# routing has room to finish. The horizontal layers carry the strip's
# and the ribs' long wires across the TopMetal1 straps, whose via
# stacks already take four of every 25 horizontal tracks there, so
# they keep a smaller reserve.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.05
