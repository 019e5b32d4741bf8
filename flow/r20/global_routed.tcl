# ------------------------------------------------------------------
# global_routed.tcl  Release 1.0's checks, then the revision landings
# ------------------------------------------------------------------

source flow/global_routed.tcl

source flow/r20/id_layer.tcl
puts "Revision ties: [add_revision_landings] open ties given a Metal2 landing"
