# ------------------------------------------------------------------
# global_place_start.tcl  Ties and trees, switch ties left apart
# ------------------------------------------------------------------

source flow/r30/spares.tcl
unlock_spares

# The tie step rebuilds every tie that drives a net, so each switch
# tie (revision bits and spare gate enables) is taken off its net for
# the step and put back after it. A shared tie would lose the pair's
# metal switch.
set switched [dict create]
foreach inst [switch_tie_cells] {
    set output [tie_output $inst]
    if {[$output getNet] ne "NULL"} {
        dict set switched $output [$output getNet]
        $output disconnect
    }
}

source flow/global_place_start.tcl

dict for {output net} $switched {
    $output connect $net
    $net setDoNotTouch 1
}
puts "Switch ties: [dict size $switched] nets kept apart from the tie step"

# ==================================================================
# hresetn trunk
# ==================================================================

# The AON spare clusters spread the hresetn tree over the whole strip,
# and in release 2.0 repair buffered the port's net to the tree's top
# level as one chain of nine cells along the strip. One strong buffer
# at the centre of the top level drives it instead, and is frozen
# with the tree.
set block [ord::get_db_block]
set port  [[$block findBTerm hresetn] getNet]
set loads [tree_loads $port]
if {[llength $loads] == 0} {
    error "global_place_start: hresetn drives no tree"
}
set trunk     [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] hresetn_trunk]
set trunk_net [odb::dbNet_create $block hresetn_trunk_net]
foreach item $loads {
    set load [lindex $item 2]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $trunk_net
}
[$trunk findITerm A] connect $port
[$trunk findITerm X] connect $trunk_net
lassign [cluster_center $loads] trunk_x trunk_y
set strip  [lindex [[$block findRegion AON] getBoundaries] 0]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {min(max($trunk_y, [$strip yMin]), [$strip yMax] - 2 * $row_h)}]
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
[$block findGroup AON] addInst $trunk
connect_new_cell $trunk AON
freeze_tree hresetn
set dbu [$block getDbUnitsPerMicron]
puts [format "hresetn trunk: %d top-level loads, buffer at (%.1f, %.1f) um" [llength $loads] \
          [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]]

lock_spares
