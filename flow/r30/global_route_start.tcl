# ------------------------------------------------------------------
# global_route_start.tcl  Release 1.0's reserves, less on Metal2 and Metal4
# ------------------------------------------------------------------

# The spine's west corridor beside the lower right corner of bank 1
# stands at the capacity of its vertical layers, Metal2 and Metal4,
# and the first global routes of the revised 3.0 netlist left one
# track over there. Metal4 carries no pin access, so it keeps no
# reserve, and Metal2 keeps 35% of its tracks back instead of 40%.
source flow/global_route_start.tcl
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal2 0.35
