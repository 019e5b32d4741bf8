# ------------------------------------------------------------------
# macros.tcl  Bank flanks, twiddle row and read capture registers
# ------------------------------------------------------------------

source flow/fft2k/geometry.tcl

# Buffer b holds banks 0 and 1 around channel b in the west flank and
# banks 2 and 3 around channel b in the east one, so that its fill
# and drain reach the field equally from both sides.
#
#   row 5   B2.0 R0 | T0 T1 T2 R0 | B2.2 R0
#           channel 2      field      channel 2
#   row 4   B2.1 MX |             | B2.3 MX
#   row 3   B1.0 R0 |             | B1.2 R0
#           channel 1             channel 1
#   row 2   B1.1 MX |             | B1.3 MX
#   row 1   B0.0 R0 |             | B0.2 R0
#           channel 0             channel 0
#   row 0   B0.1 MX |             | B0.3 MX
#           foot gap over the strip, under the end pins
#           AON strip

# ==================================================================
# Banks and tables
# ==================================================================

set places {}
foreach inst $banks index {0 1 2 3 4 5 6 7 8 9 10 11} {
    set buffer [expr {$index / 4}]
    set bank   [expr {$index % 4}]
    set x      [lindex $flank_x [expr {$bank / 2}]]
    set upper  [expr {$bank % 2 == 0}]
    set row    [expr {2 * $buffer + $upper}]
    lappend places [list $inst $x [lindex $row_y $row] [expr {$upper ? "R0" : "MX"}] $bank_w $bank_h]
}
foreach inst $tables x $table_x {
    lappend places [list $inst $x [lindex $row_y 5] R0 $table_w $table_h]
}

# ==================================================================
# Placement and keep-outs
# ==================================================================

# Keep-outs as {x0 y0 x1 y1} in um: a full halo in front of each pin
# edge, a side gap around the other edges
set keep_outs {}
foreach place $places {
    lassign $place inst x y orient width height
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend keep_outs [list [expr {$x - $side_gap}] [expr {$y - ($orient eq "R0" ? $pin_halo : $side_gap)}] \
                            [expr {$x + $width + $side_gap}] [expr {$y + $height + ($orient eq "MX" ? $pin_halo : $side_gap)}]]
}

# The foot gap under each flank stays free of cells. The end pins'
# wires turn there from the strip towards the field, since the bank
# above blocks Metal1 to Metal4.
foreach x $flank_x {
    lappend keep_outs [list [expr {$x - $side_gap}] $strip_uy [expr {$x + $bank_w + $side_gap}] [lindex $row_y 0]]
}

# Each within the core and above the strip
foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block [to_dbu [expr {max($x0, $core_lx)}]] [to_dbu [expr {max($y0, $strip_uy)}]] \
        [to_dbu [expr {min($x1, $core_ux)}]] [to_dbu [expr {min($y1, $core_uy)}]]
}

# The datapath and the stream converters crowd the field's edge at each
# channel's mouth, where every wire between a bank pair and the field
# turns across the flank's own north-south traffic. As at the full
# part's rib mouths (flow/macros.tcl), a cap on cell density on the
# field's side of each mouth spreads that logic in global placement.
# flow/r31/detail_place_start.tcl removes them ahead of legalization.
# Each cap reaches a skirt beyond the channel, beside the corners of the
# two banks, where logic pushed out of the mouth would otherwise gather
# and run its wires along the bank's edge into the channel.
set mouth_reach   $::env(FP_MOUTH_REACH)
set mouth_density $::env(FP_MOUTH_DENSITY)
set mouth_skirt   $::env(FP_MOUTH_SKIRT)
foreach channel {0 1 2} {
    set low  [expr {[lindex $row_y [expr {2 * $channel}]] + $bank_h - $mouth_skirt}]
    set high [expr {[lindex $row_y [expr {2 * $channel + 1}]] + $mouth_skirt}]
    create_blockage -region [list $spine_lx $low [expr {$spine_lx + $mouth_reach}] $high] -max_density $mouth_density
    create_blockage -region [list [expr {$spine_ux - $mouth_reach}] $low $spine_ux $high] -max_density $mouth_density
}

puts [format "Macros: field %.1f to %.1f um, channels of at least %.1f um, foot gap %.1f um" \
          $spine_lx $spine_ux $channel_h [expr {[lindex $row_y 0] - $strip_uy}]]

# ==================================================================
# Register fences
# ==================================================================

# The full part's fences: each wrapper's registers in rows beyond the
# halo, across its macro's width
source flow/macro_regions.tcl

source flow/fft2k/capture.tcl
place_capture_registers [concat $banks $tables]

# ==================================================================
# Channel budget
# ==================================================================

# Each channel must hold its two fences and a spare cluster of three
# rows between its keep-outs, and the wires that leave its wrappers
# for the field on Metal3 and Metal5 at their 0.42 um pitch, less the
# reserves of routing.tcl (30% and 5%)
set tracks_per_um [expr {(0.70 + 0.95) / 0.42}]
foreach buffer {0 1 2} {
    set height [expr {[lindex $row_y [expr {2 * $buffer + 1}]] - [lindex $row_y [expr {2 * $buffer}]] - $bank_h}]
    foreach side {0 1} {
        set upper  [lindex $banks [expr {4 * $buffer + 2 * $side}]]
        set lower  [lindex $banks [expr {4 * $buffer + 2 * $side + 1}]]
        set wires  [expr {[channel_wires $upper] + [channel_wires $lower]}]
        set fences [expr {[fence_depth $upper] + [fence_depth $lower]}]
        set free   [expr {$height - 2 * $pin_halo - $fences}]
        puts [format "Channel %d %s: %.1f um, %d wires taking %.1f um, fences %.1f um, %.1f um of rows free" \
                  $buffer [lindex {west east} $side] $height $wires [expr {$wires / $tracks_per_um}] $fences $free]
        if {$free < 3 * $row_h || $wires / $tracks_per_um > $height} {
            error "macros: channel $buffer [lindex {west east} $side] does not hold its fences and wires"
        }
    }
}
