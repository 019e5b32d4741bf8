# ------------------------------------------------------------------
# stack.tcl  AON strip rows and the flanks' bank rows
# ------------------------------------------------------------------

# As in the full part: about a third of the strip's area in cells, at
# least FP_AON_ROWS rows, and an even count so that its upper edge is
# a VSS rail
proc aon_strip_rows {block core_w row_h} {
    set dbu  [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match u_aon.* [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set rows [expr {max(int(ceil($area / (0.35 * $core_w * $row_h))), $::env(FP_AON_ROWS))}]
    return [expr {$rows + $rows % 2}]
}

# Bottom edges of the six bank rows, south to north, from the strip's
# upper edge: the foot gap, then a channel in each pair and a side gap
# between pairs. Each row starts on the row grid at or above its
# lowest place, so that no channel comes out under channel_h.
proc flank_rows {strip_uy bank_h channel_h row_h} {
    set rows [list [expr {ceil(($strip_uy + $::env(FP_FOOT_GAP)) / $row_h - 1e-6) * $row_h}]]
    foreach step [list $channel_h $::env(FP_SIDE_GAP) $channel_h $::env(FP_SIDE_GAP) $channel_h] {
        lappend rows [expr {ceil(([lindex $rows end] + $bank_h + $step) / $row_h - 1e-6) * $row_h}]
    }
    return $rows
}
