# ------------------------------------------------------------------
# floorplan.tcl  2K outline from area, grown for the bank channels
# ------------------------------------------------------------------

# Release 3.1's kept cells first, so that the area below is that of
# the netlist without synthesis buffers. The full part's outline step
# then sizes the core from utilization and aspect.
source flow/r31/floorplan.tcl
source flow/floorplan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set core_w   [expr {$core_ux - $core_lx}]
set core_h   [expr {$core_uy - $core_ly}]
set margin_x $core_lx
set margin_y $core_ly

foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set row_h [expr {double([[$lib findSite $::env(PLACE_SITE)] getHeight]) / $dbu}]
    }
}

# ==================================================================
# Height of the flank stack
# ==================================================================

# Strip, foot gap, six banks, two back-to-back gaps, the top gap and
# three channels of at least FP_CHANNEL_HEIGHT in whole rows. Where
# that is taller than the core from utilization, the core grows north
# and keeps its width.
source flow/fft2k/stack.tcl
set bank_h    [expr {double([[$db findMaster $::env(BANK_MACRO)] getHeight]) / $dbu}]
set strip_uy  [expr {$core_ly + [aon_strip_rows $block $core_w $row_h] * $row_h}]
set channel_h [expr {ceil($::env(FP_CHANNEL_HEIGHT) / $row_h) * $row_h}]
set stack_top [expr {[lindex [flank_rows $strip_uy $bank_h $channel_h $row_h] 5] + $bank_h + $::env(FP_SIDE_GAP)}]
set stack_h   [expr {$stack_top - $core_ly}]
set grown [expr {$stack_h > $core_h}]
if {$grown} {
    set core_h [expr {ceil($stack_h / $row_h) * $row_h}]
}

set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set die_area [expr {$die_w * $die_h}]
if {$die_area > $::env(FP_DIE_LIMIT)} {
    error [format "fft2k floorplan: die of %.1f x %.1f um (%.0f um2) over the limit of %.0f um2" \
               $die_w $die_h $die_area $::env(FP_DIE_LIMIT)]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 $die_w $die_h]

puts [format "Outline: flank stack %.1f um, core %.1f x %.1f um (%.2f:1)%s, die %.0f um2 of %.0f" \
          $stack_h $core_w $core_h [expr {$core_w / $core_h}] [expr {$grown ? ", grown for the channels" : ""}] \
          $die_area $::env(FP_DIE_LIMIT)]
