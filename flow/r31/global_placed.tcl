# ------------------------------------------------------------------
# global_placed.tcl  Flag trees, then port buffers with spares opened
# ------------------------------------------------------------------

source flow/r31/flag_trees.tcl
rebuild_flag_trees $::env(FLAG_TREE_NETS)

source flow/r30/global_placed.tcl
