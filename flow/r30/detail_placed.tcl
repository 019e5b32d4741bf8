# ------------------------------------------------------------------
# detail_placed.tcl  Switch tie pairs beside their readers, then checks
# ------------------------------------------------------------------

# A pair can be switched on Metal2 alone only where its two landings
# stand close on one row and the driving tie's wire is short and
# known. So the reader and both ties of each pair move together to
# the nearest free stretch of a row near the reader, in the order
# open tie, driving tie, reader (or mirrored), each tie turned so
# that the two output pins face each other, and are fixed there.
source flow/r30/landings.tcl

namespace eval pair_place {
    variable spans     [dict create]
    variable orient_of [dict create]
    variable occupied  [dict create]
    variable obstacles {}
    variable fences    {}
}

set block [ord::get_db_block]
set pair_place::strip [lindex [[$block findRegion AON] getBoundaries] 0]
set pair_place::row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set row_h $pair_place::row_h
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
set reach_rows 6

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ==================================================================
# Rows and what stands on them
# ==================================================================

# Row spans by y, and the cells and hard obstacles of each row as
# {x0 x1 name} spans
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pair_place::spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set pair_place::orient_of [$box yMin] [$row getOrient]
}

# A fixed cell may not stand under a density cap either
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend pair_place::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    if {[$region getName] in {AON AON_GRID}} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend pair_place::fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {[$inst isBlock]} {
        lappend pair_place::obstacles [list $x0 $y0 $x1 $y1]
        continue
    }
    for {set y $y0} {$y < $y1} {incr y $row_h} {
        dict lappend pair_place::occupied $y [list $x0 $x1 [$inst getName]]
    }
}

# Free stretches of a row as {x0 x1}, for cells of the given side of
# the strip edge
proc free_stretches {y domain} {
    namespace upvar pair_place spans spans occupied occupied obstacles obstacles fences fences strip strip row_h row_h
    if {![dict exists $spans $y]} {
        return {}
    }
    set top [expr {$y + $row_h}]
    if {($domain eq "AON" && $top > [$strip yMax]) || ($domain eq "SW" && $y < [$strip yMax])} {
        return {}
    }
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set boxes $obstacles
    if {$domain eq "SW"} {
        lappend boxes {*}$fences
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y0 < $top && $y < $y1} {
            lappend taken [list $x0 $x1 obstacle]
        }
    }
    set taken [lsort -integer -index 0 $taken]
    set free {}
    foreach span [dict get $spans $y] {
        lassign $span start end
        foreach item $taken {
            lassign $item x0 x1
            if {$x1 <= $start || $x0 >= $end} {
                continue
            }
            if {$x0 > $start} {
                lappend free [list $start $x0]
            }
            set start [expr {max($start, $x1)}]
        }
        if {$start < $end} {
            lappend free [list $start $end]
        }
    }
    return $free
}

proc forget {inst} {
    namespace upvar pair_place occupied occupied
    lassign [box_of $inst] x0 y0 x1 y1
    set name [$inst getName]
    if {[dict exists $occupied $y0]} {
        dict set occupied $y0 [lsearch -all -inline -not -index 2 -exact [dict get $occupied $y0] $name]
    }
}

# ==================================================================
# Pairs
# ==================================================================

# Reader pin's center across the cell, from its left edge unturned
proc pin_offset {iterm} {
    set sum 0
    set count 0
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            incr sum [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
            incr count
        }
    }
    return [expr {$sum / max($count, 1)}]
}

set moved 0
set farthest 0
foreach entry [landing::pairs] {
    lassign $entry label driving open reader
    set tie_d  [$driving getInst]
    set tie_o  [$open getInst]
    set domain [expr {[$tie_d getGroup] ne "NULL" && [[$tie_d getGroup] getName] eq "AON" ? "AON" : "SW"}]
    set pin    [lindex [lmap iterm [$reader getITerms] {
        expr {[$iterm getNet] eq [$driving getNet] && [$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]

    foreach inst [list $tie_d $tie_o $reader] {
        forget $inst
    }
    set width_o [[$tie_o getMaster] getWidth]
    set width_d [[$tie_d getMaster] getWidth]
    set width_r [[$reader getMaster] getWidth]
    set width   [expr {$width_o + $width_d + $width_r}]
    lassign [box_of $reader] rx0 ry0 rx1 ry1
    set target [expr {($rx0 + $rx1 - $width) / 2}]

    set best {}
    for {set step 0} {$step <= 2 * $reach_rows} {incr step} {
        set dy [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
        set y  [expr {$ry0 + $dy * $row_h}]
        if {$best ne {} && abs($dy) * $row_h >= [lindex $best 0]} {
            continue
        }
        foreach stretch [free_stretches $y $domain] {
            lassign $stretch x0 x1
            set low  [expr {$x0 + ($site - ($x0 % $site)) % $site}]
            set high [expr {$x1 - $width}]
            if {$high < $low} {
                continue
            }
            set x [expr {min(max($target, $low), $high)}]
            set x [expr {$x - ($x % $site)}]
            if {$x < $low} {
                incr x $site
            }
            if {$x > $high} {
                continue
            }
            set cost [expr {abs($x - $target) + abs($dy) * $row_h}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
            }
        }
    }
    if {$best eq {}} {
        error "detail_placed: no free stretch for $label near [$reader getName]"
    }
    lassign $best cost x y

    # The reader goes on the side it came from. Ties face each other:
    # both have their output pin at the right edge when unturned.
    set flip [expr {[dict get $pair_place::orient_of $y] eq "R0" ? "MY" : "R180"}]
    set keep [expr {[dict get $pair_place::orient_of $y] eq "R0" ? "R0" : "MX"}]
    set pin_right [expr {[pin_offset $pin] > $width_r / 2}]
    if {$x + $width / 2 <= ($rx0 + $rx1) / 2} {
        set places [list $tie_o $x $keep $tie_d [expr {$x + $width_o}] $flip \
                        $reader [expr {$x + $width_o + $width_d}] [expr {$pin_right ? $flip : $keep}]]
    } else {
        set places [list $reader $x [expr {$pin_right ? $keep : $flip}] \
                        $tie_d [expr {$x + $width_r}] $keep $tie_o [expr {$x + $width_r + $width_d}] $flip]
    }
    foreach {inst inst_x orient} $places {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $inst_x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch [expr {$kept || $inst eq $reader}]
        dict lappend pair_place::occupied $y [list $inst_x [expr {$inst_x + [[$inst getMaster] getWidth]}] [$inst getName]]
    }
    set farthest [expr {max($farthest, $cost)}]
    incr moved
}
puts [format "Switch pairs: %d pairs and their readers fixed side by side, moved at most %.2f um" \
          $moved [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]

source flow/connect_supplies.tcl
connect_supplies
source flow/detail_placed.tcl
