# ------------------------------------------------------------------
# global_route_start.tcl  Routing reserves of the global route
# ------------------------------------------------------------------

# Placement is planned with the reserves of routing.tcl. Metal3 holds
# back fewer tracks at routing itself, because its pin access is light:
# the cells' pins are reached from Metal2. The horizontal wires of the
# rib mouths, where the last overflow stood, gain two tracks a gcell.
set_global_routing_layer_adjustment Metal3 0.20
