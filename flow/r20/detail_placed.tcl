# ------------------------------------------------------------------
# detail_placed.tcl  Revision tie pairs fixed beside their readers
# ------------------------------------------------------------------

# Legalization spreads a pair over several sites, so each pair is
# moved to the nearest free stretch of its reader's row or a row
# next to it, the driving tie nearer the reader, and fixed there.
# Every later legalization works around them.
source flow/r20/spares.tcl

set block  [ord::get_db_block]
set strip  [lindex [[$block findRegion AON] getBoundaries] 0]
set window 60000

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set pairs 0
set farthest 0
dict for {bit pair} [revision_ties] {
    set reader {}
    foreach kind {hi lo} {
        set net [[tie_output [dict get $pair $kind]] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set reader [$iterm getInst]
                set driving $kind
            }
        }
    }
    if {$reader eq {}} {
        error "detail_placed: revision bit $bit drives no cell"
    }
    set open [expr {$driving eq "hi" ? "lo" : "hi"}]
    set first  [dict get $pair $driving]
    set second [dict get $pair $open]
    lassign [box_of $reader] rx0 ry0 rx1 ry1

    # Cells around the reader, the pair itself aside
    set obstacles {}
    foreach inst [$block getInsts] {
        if {$inst eq $first || $inst eq $second || ![$inst isPlaced]} {
            continue
        }
        lassign [box_of $inst] x0 y0 x1 y1
        if {$x1 > $rx0 - $window && $x0 < $rx1 + $window && $y1 > $ry0 - $window && $y0 < $ry1 + $window} {
            lappend obstacles [list $x0 $y0 $x1 $y1]
        }
    }

    set width_first  [[$first getMaster] getWidth]
    set width_second [[$second getMaster] getWidth]
    set width [expr {$width_first + $width_second}]
    set best {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {abs($y - $ry0) > 3 * [$row_box dy] || $y < [$strip yMin] || [$row_box yMax] > [$strip yMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set open_sides {-1 1}
        for {set step 0} {$step < 100 && [llength $open_sides] > 0} {incr step} {
            foreach side $open_sides {
                # West of the reader the pair runs open, driving; east
                # of it driving, open.
                if {$side < 0} {
                    set x [expr {$rx0 - $width - $step * $site}]
                } else {
                    set x [expr {$rx1 + $step * $site}]
                }
                set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
                if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
                    continue
                }
                set clear 1
                foreach box $obstacles {
                    if {[lindex $box 0] < $x + $width && $x < [lindex $box 2]
                        && [lindex $box 1] < [$row_box yMax] && $y < [lindex $box 3]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} {
                    continue
                }
                set open_sides [lsearch -all -inline -not -exact $open_sides $side]
                set distance [expr {abs($x + $width / 2 - ($rx0 + $rx1) / 2) + abs($y - $ry0)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $x $y $side [$row getOrient]]
                }
            }
        }
    }
    if {$best eq {}} {
        error "detail_placed: no room for the ties of revision bit $bit near [$reader getName]"
    }
    lassign $best distance x y side orient
    if {$side < 0} {
        set places [list $second $x $first [expr {$x + $width_second}]]
    } else {
        set places [list $first $x $second [expr {$x + $width_first}]]
    }
    foreach {inst inst_x} $places {
        $inst setOrient $orient
        $inst setLocation $inst_x $y
        $inst setPlacementStatus FIRM
    }
    set farthest [expr {max($farthest, $distance)}]
    incr pairs
}
puts [format "Revision ties: %d pairs fixed beside their readers, at most %.2f um from the reader's center" \
          $pairs [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]

source flow/detail_placed.tcl
