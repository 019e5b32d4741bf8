# ------------------------------------------------------------------
# routing.tcl  Signal layers and global routing capacity
# ------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5

# Reserve more of the lower layers, where pin access crowds, so that
# detailed routing has room to finish. With the rails' via stacks
# kept to two cuts, 40% of Metal2 and Metal3 is reserve enough.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
