# ------------------------------------------------------------------
# global_routed.tcl  Release 1.0's checks, then the switch pairs' wires
# ------------------------------------------------------------------

source flow/global_routed.tcl

source flow/r30/landings.tcl
puts "Switch ties: [add_switch_landings] pairs drawn on Metal2 with their gaps held back"
