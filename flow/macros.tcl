# ------------------------------------------------------------------
# macros.tcl  Banks and twiddle tables around the two ribs
# ------------------------------------------------------------------

source flow/geometry.tcl

# Each pair of macro rows faces its rib with its pin edges, the lower
# row mirrored (pins up) and the upper one upright (pins down).
#
#   row 3   B2.0 B2.1 R0  | spine | T0 T1 T2 R0
#           rib B         |       | rib B
#   row 2   B2.2 B2.3 MX  |       | free
#   row 1   B0.0 B0.1 R0  |       | B1.0 B1.1 R0
#           rib A         |       | rib A
#   row 0   B0.2 B0.3 MX  |       | B1.2 B1.3 MX
#           AON strip

# Wing, row and orientation of each bank, buffer by buffer
set bank_places {
    {west 1 R0} {west 1 R0} {west 0 MX} {west 0 MX}
    {east 1 R0} {east 1 R0} {east 0 MX} {east 0 MX}
    {west 3 R0} {west 3 R0} {west 2 MX} {west 2 MX}
}

# ==================================================================
# Banks
# ==================================================================

set places {}
foreach inst $banks place $bank_places index {0 1 2 3 4 5 6 7 8 9 10 11} {
    lassign $place wing row orient

    # Bank 0 and 2 of each buffer stand on the wing's outer column
    set outer [expr {$index % 2 == 0}]
    if {$wing eq "west"} {
        set x [lindex $west_x [expr {$outer ? 0 : 1}]]
    } else {
        set x [lindex $east_x [expr {$outer ? 1 : 0}]]
    }
    lappend places [list $inst $x [lindex $row_y $row] $orient $bank_w $bank_h]
}

# ==================================================================
# Twiddle tables
# ==================================================================

# Upright on the east wing's top row, from the spine outwards, beside
# the multipliers at the mouth of rib B
set x [lindex $east_x 0]
foreach inst $tables {
    lappend places [list $inst $x [lindex $row_y 3] R0 $table_w $table_h]
    set x [snap [expr {$x + $table_w + $side_gap}] $site_w]
}

# ==================================================================
# Placement and halos
# ==================================================================

foreach place $places {
    lassign $place inst x y orient width height
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM

    # Pins sit on the lower edge of an upright macro and on the upper
    # edge of a mirrored one. Logic is kept a full halo from them.
    set below [expr {$orient eq "R0" ? $pin_halo : $side_gap}]
    set above [expr {$orient eq "MX" ? $pin_halo : $side_gap}]
    odb::dbBlockage_create $block \
        [to_dbu [expr {max($core_lx, $x - $side_gap)}]] \
        [to_dbu [expr {max($strip_uy, $y - $below)}]] \
        [to_dbu [expr {min($core_ux, $x + $width + $side_gap)}]] \
        [to_dbu [expr {min($core_uy, $y + $height + $above)}]]
}

# The channel between a wing's columns carries wires between rib A
# and rib B, and is kept free of cells over its whole height.
foreach {left right} [list [expr {[lindex $west_x 0] + $bank_w}] [lindex $west_x 1] \
                           [expr {[lindex $east_x 0] + $bank_w}] [lindex $east_x 1]] {
    odb::dbBlockage_create $block [to_dbu $left] [to_dbu [lindex $row_y 0]] \
        [to_dbu $right] [to_dbu [expr {[lindex $row_y 3] + $bank_h}]]
}

# The crossbar and the stream converters crowd both sides of each
# rib's mouth, and every wire between them crosses the spine's edge
# there. Capping the cell density across each mouth spreads that
# logic, so that fewer wires cross each row of gcells, where every
# TopMetal1 strap's via stacks already take four tracks of 25.
set mouth_reach   $::env(FP_MOUTH_REACH)
set mouth_density $::env(FP_MOUTH_DENSITY)
foreach rib {0 2} {
    set low  [expr {[lindex $row_y $rib] + $bank_h + $pin_halo}]
    set high [expr {[lindex $row_y [expr {$rib + 1}]] - $pin_halo}]
    foreach edge [list $spine_lx $spine_ux] {
        create_blockage -region [list [expr {$edge - $mouth_reach}] $low [expr {$edge + $mouth_reach}] $high] \
            -max_density $mouth_density
    }
}

puts [format "Macros: spine %.1f to %.1f um, ribs %.1f um high" $spine_lx $spine_ux $rib_h]

source flow/macro_regions.tcl
