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
# Trunks of hresetn and scan_en
# ==================================================================

# The AON spare clusters spread the hresetn tree over the whole strip,
# and in release 2.0 repair buffered the port's net to the tree's top
# level as one chain of nine cells along the strip. One strong buffer
# at the centre of the top level drives it instead, and is frozen with
# the tree. scan_en's tree tops lie across the die, and the timing-
# driven placement put a port buffer and four inverters ahead of them
# (ten levels against six in release 2.0), so its strong buffer stands
# beside the port.
proc add_trunk {port near_port} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $port] getNet]
    set loads [tree_loads $net]
    if {[llength $loads] == 0} {
        error "global_place_start: $port drives no tree"
    }
    set trunk     [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${port}_trunk]
    set trunk_net [odb::dbNet_create $block ${port}_trunk_net]
    foreach item $loads {
        set load [lindex $item 2]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $trunk_net
    }
    [$trunk findITerm A] connect $net
    [$trunk findITerm X] connect $trunk_net
    lassign [cluster_center $loads] x y
    if {$near_port} {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [$box yMax]
    }
    set strip [lindex [[$block findRegion AON] getBoundaries] 0]
    set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [expr {min(max($y, [$strip yMin]), [$strip yMax] - 2 * $row_h)}]
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    [$block findGroup AON] addInst $trunk
    connect_new_cell $trunk AON
    freeze_tree $port
    set dbu [$block getDbUnitsPerMicron]
    puts [format "%s trunk: %d top-level loads, buffer at (%.1f, %.1f) um" $port [llength $loads] \
              [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

add_trunk hresetn 0
add_trunk scan_en 1
lock_spares
