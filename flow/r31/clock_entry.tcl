# ------------------------------------------------------------------
# clock_entry.tcl  Always-clocked cells fixed at the dsp_clk entry
# ------------------------------------------------------------------

# Sourced by post_pdn.tcl right after flow/r20/spare_place.tcl, whose
# box search (cluster_layout, box_fits and the boxes already taken)
# it shares, so that these blocks keep clear of the spare clusters.
#
# Everything on the always-clocked branch is clocked in every state,
# also with VDD_SW off, so its wires are kept short. The root and
# free gates, the flops on the free gate's clock, the test gate there
# with the clamp test bit below it, and the dsp_clk spare groups are
# fixed in the top rows of the AON strip, under the spine where it
# comes nearest the dsp_clk pin. The two free gates stand in series,
# and the branch hangs below the second.
source flow/r31/test_logic.tcl
set root_cell [root_gate u_aon.u_root_gate]
set free_cell [root_gate u_aon.u_free_gate]
set last_cell [root_gate u_aon.u_free_gate_2]
set clock_net [[$block findBTerm dsp_clk] getNet]
foreach gate [list $root_cell $free_cell] {
    if {[[$gate findITerm CLK] getNet] ne $clock_net} {
        error "clock_entry: [$gate getName] is not clocked from the dsp_clk port"
    }
}
if {[[$last_cell findITerm CLK] getNet] ne [[$free_cell findITerm GCLK] getNet]} {
    error "clock_entry: [$last_cell getName] is not clocked from [$free_cell getName]"
}

# ==================================================================
# Cells of the branch
# ==================================================================

set groups [dsp_spare_groups]
set group_of [dict create]
dict for {index members} $groups {
    foreach inst $members {
        dict set group_of $inst $index
    }
}

set entry [list $root_cell $free_cell $last_cell]
set test_gate_cells [test_gates]
set fed_groups [dict create]
foreach iterm [[[$last_cell findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[dict exists $group_of $inst]} {
        dict set fed_groups [dict get $group_of $inst] 1
    } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        lappend entry $inst
    } elseif {$inst in $test_gate_cells} {
        lappend entry $inst
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend entry [$load getInst]
            }
        }
    } else {
        error "clock_entry: the second free gate clocks [$inst getName], neither a flop, a test gate\
               nor a spare group's gate"
    }
}
if {[dict size $fed_groups] != [dict size $groups]} {
    error "clock_entry: the second free gate clocks [dict size $fed_groups] of [dict size $groups] dsp_clk spare groups"
}

# ==================================================================
# Entry point
# ==================================================================

set pin_box [lindex [[$block findBTerm dsp_clk] getBPins] 0]
set pin_x   [to_um [expr {([[$pin_box getBBox] xMin] + [[$pin_box getBBox] xMax]) / 2}]]
set inset   $::env(ENTRY_SPINE_INSET)
set entry_x [expr {min(max($pin_x, $spine_lx + $inset), $spine_ux - $inset)}]

set top_y    [expr {[to_dbu $strip_uy] - $::cluster_rows * $::row_dbu}]

# ==================================================================
# Placement
# ==================================================================

# The entry block goes first and the groups beside it, each at the
# free box nearest the entry point, in steps of four sites and one
# row up to 200 um away.
set offsets {}
for {set dx -100} {$dx <= 100} {incr dx} {
    for {set dy -8} {$dy <= 0} {incr dy} {
        lappend offsets [list [expr {abs($dx) * 4 * $site_w + abs($dy) * $row_h}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

proc place_block {name members center_x base_y offsets} {
    lassign [cluster_layout $members $::cluster_rows] layout width
    set site_dbu [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set core_x0  [[[ord::get_db_block] getCoreArea] xMin]
    set width    [expr {int(ceil(double($width) / $site_dbu)) * $site_dbu}]
    set base_x   [expr {$core_x0 + round(($center_x - $width / 2 - $core_x0) / double($site_dbu)) * $site_dbu}]
    foreach offset $offsets {
        lassign $offset - dx dy
        set x0 [expr {$base_x + 4 * $dx * $site_dbu}]
        set y0 [expr {$base_y + $dy * $::row_dbu}]
        if {![box_fits $x0 $y0 $width AON]} {
            continue
        }
        foreach item $layout {
            lassign $item inst row offset
            set y [expr {$y0 + $row * $::row_dbu}]
            set row_orient [[row_at $y $x0 [expr {$x0 + $width}]] getOrient]
            $inst setOrient [expr {$row_orient eq "R0" ? "R0" : "MX"}]
            $inst setLocation [expr {$x0 + $offset}] $y
            $inst setPlacementStatus FIRM
        }
        lappend ::taken [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $::cluster_rows * $::row_dbu}]]
        puts [format "Clock entry: %-22s %2d cells at (%7.1f, %6.1f) um" $name [llength $members] \
                  [to_um [expr {$x0 + $width / 2}]] [to_um [expr {$y0 + $::cluster_rows * $::row_dbu / 2}]]]
        return
    }
    error "clock_entry: no room for $name near x [to_um $center_x] um"
}

place_block "gates and flops" $entry [to_dbu $entry_x] $top_y $offsets
foreach index [lsort -integer [dict keys $groups]] {
    place_block "dsp_clk spare group $index" [dict get $groups $index] [to_dbu $entry_x] $top_y $offsets
}

connect_supplies
puts [format "Clock entry: dsp_clk pin at x %.1f um, entry at x %.1f um, %d cells on the free branch" \
          $pin_x $entry_x [expr {[llength $entry] - 3}]]
