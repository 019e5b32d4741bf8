# ------------------------------------------------------------------
# global_place_start.tcl  Ties and buffer trees before global placement
# ------------------------------------------------------------------

# All are built on the first placement's locations and stay under
# dont_touch from here on. The timing-driven placement strips buffers
# and grows trees of its own on wide nets, and repair gives each tie
# load its own cell again. Tie nets carry no transition, and the
# trees' nets stay within the cells' limits (sign-off's electrical
# check holds both).
source flow/ties.tcl
source flow/scan_enable.tcl
source flow/reset_trees.tcl
