# ------------------------------------------------------------------
# landings.tcl  Metal2 landings of both ties of each switch pair
# ------------------------------------------------------------------

# Each revision bit, and the enable of each spare clock gate, has a
# tie-high and a tie-low, one of them driving the reader (the bit's
# gate or the clock gate). The router reaches the driving tie from
# Metal2 through a Via1 on its output pin. The open tie gets the same
# landing from add_switch_landings, after global routing so that the
# router keeps clear of it: a Via1_YY on its output pin and a Metal2
# stub that covers the layer's minimum area. Both ties then end on
# Metal2, so that a change of Metal2 alone (cut the wire off one
# landing, join it to the other) switches the pair.
source flow/r30/spares.tcl

namespace eval landing {
    variable via_name  Via1_YY
    variable pitch     480
    variable clearance 500
}

proc landing::um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Metal1 boxes of an instance pin, in dbu
proc landing::pin_boxes {iterm} {
    set boxes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "Metal1"} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
            $transform apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# Via1 centers of a net's wire that lie on one of the boxes
proc landing::vias_on {net boxes} {
    set centers {}
    if {[$net getWire] eq "NULL"} {
        return $centers
    }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {![$shape isVia] || [[[$shape getTechVia] getBottomLayer] getName] ne "Metal1"} {
            continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach box $boxes {
            if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
                lappend centers [list $x $y]
            }
        }
    }
    return $centers
}

# Label, driving and open tie outputs and the reader, pair by pair
proc landing::pairs {} {
    set found {}
    dict for {label pair} [switch_ties] {
        set driving ""
        foreach kind {hi lo} {
            set net [[tie_output [dict get $pair $kind]] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set driving $kind
                    set reader  [$iterm getInst]
                }
            }
        }
        if {$driving eq ""} {
            error "landings: $label drives no cell"
        }
        set open [expr {$driving eq "hi" ? "lo" : "hi"}]
        lappend found [list $label [tie_output [dict get $pair $driving]] [tie_output [dict get $pair $open]] $reader]
    }
    return $found
}

# ==================================================================
# Landings of the open ties
# ==================================================================

# Via center on the tallest Metal1 box of the pin, on a Metal2 track
# and on a 10 nm grid, so that every edge of the via and the stub is
# on the manufacturing grid. The stub runs up along the track.
proc landing::add_landing {iterm} {
    set tech   [[ord::get_db] getTech]
    set via    [$tech findVia $landing::via_name]
    set metal1 [$tech findLayer Metal1]
    set metal2 [$tech findLayer Metal2]
    set half   [expr {[$metal2 getWidth] / 2}]
    set stub   [expr {[$metal2 getArea] / [$metal2 getWidth] - 2 * $half + 10}]

    set tallest {}
    foreach box [pin_boxes $iterm] {
        if {$tallest eq {} || [lindex $box 3] - [lindex $box 1] > [lindex $tallest 3] - [lindex $tallest 1]} {
            set tallest $box
        }
    }
    lassign $tallest x0 y0 x1 y1
    set x [expr {int(ceil(double($x0 + 105) / $landing::pitch)) * $landing::pitch}]
    if {$x + 105 > $x1} {
        error "landings: no Metal2 track over [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set y [expr {($y0 + $y1) / 20 * 10}]

    # A tie that synthesis left unconnected gets a net of its own
    set inst [$iterm getInst]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch 1
    }
    set net [$iterm getNet]
    $net setDoNotTouch 1
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }

    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $metal1 ROUTED
    $encoder addPoint $x $y
    $encoder addITerm $iterm
    $encoder addTechVia $via
    $encoder addPoint $x [expr {$y + $stub}]
    $encoder end
    return [list $x $y]
}

proc add_switch_landings {} {
    set count 0
    foreach entry [landing::pairs] {
        lassign $entry label driving open reader
        lassign [landing::add_landing $open] x y
        puts [format "Switch pair %s: landing of %s at (%s, %s) um" $label [[$open getInst] getName] \
                  [landing::um $x] [landing::um $y]]
        incr count
    }
    return $count
}

# ==================================================================
# Check of the routed layout
# ==================================================================

# Both landings of every pair must stand on their pins, and the
# router's check must find nothing within half a micron of either.
# Returns the count of faults and writes the report.
proc check_switch_landings {drc_file report} {
    detailed_route -check_only -output_drc $drc_file
    set text ""
    if {[file exists $drc_file]} {
        set channel [open $drc_file]
        set text [read $channel]
        close $channel
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set violations {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline \
            {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
        lappend violations [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }

    set lines  {}
    set faults 0
    foreach entry [landing::pairs] {
        lassign $entry label driving open reader
        # The router may land on the driving tie more than once, and a
        # switch then cuts Metal2 at each of its vias
        set points {}
        set counts {}
        foreach {kind iterm} [list driving $driving open $open] {
            set net [$iterm getNet]
            set vias [expr {$net eq "NULL" ? {} : [landing::vias_on $net [landing::pin_boxes $iterm]]}]
            if {[llength $vias] == 0 || ($kind eq "open" && [llength $vias] != 1)} {
                lappend lines "  $label: [llength $vias] Via1 on the $kind tie's pin"
                incr faults
                continue
            }
            lappend points {*}$vias
            lappend counts [llength $vias]
        }
        if {[llength $counts] != 2} {
            continue
        }
        set near 0
        foreach point $points {
            lassign $point x y
            foreach box $violations {
                if {[lindex $box 0] <= $x + $landing::clearance && $x - $landing::clearance <= [lindex $box 2]
                    && [lindex $box 1] <= $y + $landing::clearance && $y - $landing::clearance <= [lindex $box 3]} {
                    incr near
                }
            }
        }
        incr faults $near
        set wire_point  [lindex $points 0]
        set open_point [lindex $points end]
        lappend lines [format "  %-26s %-6s %-22s %-4d %-22s %5.2f um   %d   %s" $label \
                           [string range [[$driving getMTerm] getName] 2 end] \
                           "[landing::um [lindex $wire_point 0]], [landing::um [lindex $wire_point 1]]" \
                           [lindex $counts 0] \
                           "[landing::um [lindex $open_point 0]], [landing::um [lindex $open_point 1]]" \
                           [expr {double(abs([lindex $wire_point 0] - [lindex $open_point 0])
                                         + abs([lindex $wire_point 1] - [lindex $open_point 1])) / $dbu}] \
                           $near [$reader getName]]
    }

    set channel [open $report w]
    puts $channel "Switch tie landings"
    puts $channel ""
    puts $channel [format "  %-26s %-6s %-22s %-4s %-22s %-8s   %s   %s" Pair Value "Wire landing (um)" Vias \
                       "Open landing (um)" Apart Near Reader]
    puts $channel [join $lines \n]
    puts $channel ""
    puts $channel "Router check: [llength $violations] violations in the layout, $faults faults at the landings"
    close $channel
    return $faults
}
