# ------------------------------------------------------------------
# global_routed.tcl  Release 1.0's checks, then the switch landings
# ------------------------------------------------------------------

source flow/global_routed.tcl

source flow/r30/landings.tcl
puts "Switch ties: [add_switch_landings] open ties given a Metal2 landing"
