# ------------------------------------------------------------------
# landings.tcl  Metal2 landings of both ties of each switch pair
# ------------------------------------------------------------------

# Each revision bit, and the enable of each spare clock gate, has a
# tie-high and a tie-low, one of them driving the reader (the bit's
# gate or the clock gate). Both ties end on Metal2, so that a change of
# Metal2 alone (cut the wire off one landing, join it to the other)
# switches the pair. Left to the router, the driving tie's wire often
# left its landing through a Via2 at once or on a leg too short to cut,
# and other nets crossed the way between the landings. So after global
# routing each pair's wires are drawn here and kept from the router:
# the driving tie's wire, and a stub on the open tie that reaches the
# height where the cut will fall. Metal2 between the two landings at
# that height is held back from other nets until the last route.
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
# Wires of the pairs
# ==================================================================

# Metal2 figures, in dbu: the stub that covers the layer's minimum
# area, the leg that a cut needs (stub, width and spacing), and the
# driving tie's leg, long enough that nothing else of its net lies
# beside the cut
proc landing::sizes {} {
    set metal2 [[[ord::get_db] getTech] findLayer Metal2]
    set width  [$metal2 getWidth]
    set space  [$metal2 getSpacing]
    set stub   [expr {[$metal2 getArea] / $width - $width + 10}]
    set reach  [expr {$stub + $width + $space}]
    return [dict create width $width space $space stub $stub reach $reach \
                leg [expr {$reach + $width + $width / 2 + 60}]]
}

# Via1 on a tie's output, on the Metal2 track over the tallest Metal1
# box and on a 10 nm grid, so that every edge is on the manufacturing
# grid
proc landing::tie_point {iterm} {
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
    return [list $x [expr {($y0 + $y1) / 20 * 10}] $landing::via_name]
}

# Via1 on a reader's input, whose Metal1 lies wholly on one box of
# the pin, on a track where one fits
proc landing::reader_point {iterm} {
    set tech [[ord::get_db] getTech]
    set boxes [lsort -decreasing -command {apply {{a b} {
        expr {([lindex $a 2] - [lindex $a 0]) * ([lindex $a 3] - [lindex $a 1])
              - ([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1])}
    }}} [pin_boxes $iterm]]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach name {Via1_YY Via1_XX} {
            foreach shape [[$tech findVia $name] getBoxes] {
                if {[[$shape getTechLayer] getName] eq "Metal1"} {
                    set half_x [$shape xMax]
                    set half_y [$shape yMax]
                }
            }
            set y [expr {($y0 + $y1) / 20 * 10}]
            if {$y - $half_y < $y0 || $y + $half_y > $y1} {
                continue
            }
            set center [expr {($x0 + $x1) / 20 * 10}]
            set track [expr {round(double($center) / $landing::pitch) * $landing::pitch}]
            foreach x [list $track [expr {$track - $landing::pitch}] [expr {$track + $landing::pitch}] $center] {
                if {$x - $half_x >= $x0 && $x + $half_x <= $x1} {
                    return [list $x $y $name]
                }
            }
        }
    }
    error "landings: no Via1 fits on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A net's wire as one path of points from a first via up, Metal2
# points, and a last via down, in dbu
proc landing::draw {net first points last} {
    set tech [[ord::get_db] getTech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    lassign $first iterm x y via
    $encoder newPath [$tech findLayer Metal1] ROUTED
    $encoder addPoint $x $y
    $encoder addITerm $iterm
    $encoder addTechVia [$tech findVia $via]
    foreach {x y} $points {
        $encoder addPoint $x $y
    }
    if {$last ne {}} {
        lassign $last iterm x y via
        $encoder addTechVia [$tech findVia $via]
        $encoder addITerm $iterm
    }
    $encoder end
}

# Where the cut will fall: one reach from the driving landing, toward
# the open one
proc landing::cut_height {driving_y open_y} {
    set reach [dict get [landing::sizes] reach]
    return [expr {$driving_y + ($open_y >= $driving_y ? $reach : -$reach)}]
}

# Metal2 kept from other nets between the landings at the cut's
# height, clear of the pair's own wires by the layer's spacing
proc landing::gap_box {driving_x open_x cut_y} {
    set sizes [landing::sizes]
    set clear [expr {[dict get $sizes width] / 2 + [dict get $sizes space]}]
    set x0 [expr {min($driving_x, $open_x) + $clear}]
    set x1 [expr {max($driving_x, $open_x) - $clear}]
    if {$x1 <= $x0} {
        return {}
    }
    return [list $x0 [expr {$cut_y - 500}] $x1 [expr {$cut_y + 500}]]
}

# The driving tie's wire: a straight leg from its landing toward the
# open tie's height, then across to the reader's pin, which stands on
# the far side from the open tie. The open tie's stub runs from its
# landing to the cut's height.
proc landing::draw_pair {label driving open reader} {
    set sizes [landing::sizes]
    set pin [lindex [lmap iterm [$reader getITerms] {
        expr {[$iterm getNet] eq [$driving getNet] && [$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    lassign [landing::tie_point $driving] driving_x driving_y driving_via
    lassign [landing::tie_point $open] open_x open_y open_via
    lassign [landing::reader_point $pin] reader_x reader_y reader_via
    if {($reader_x - $driving_x) * ($open_x - $driving_x) >= 0} {
        error "landings: $label: the reader's pin does not lie on the far side of the driving tie"
    }
    set cut_y [landing::cut_height $driving_y $open_y]
    set turn_y [expr {$driving_y + ($cut_y > $driving_y ? 1 : -1) * [dict get $sizes leg]}]
    set points [list $driving_x $turn_y $reader_x $turn_y]
    if {$reader_y != $turn_y} {
        lappend points $reader_x $reader_y
    }
    landing::draw [$driving getNet] [list $driving $driving_x $driving_y $driving_via] $points \
        [list $pin $reader_x $reader_y $reader_via]

    # A tie that synthesis left unconnected gets a net of its own
    set inst [$open getInst]
    if {[$open getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$open getMTerm] getName]"]
        $inst setDoNotTouch 0
        $open connect $net
        $inst setDoNotTouch 1
    }
    if {abs($cut_y - $open_y) < [dict get $sizes stub]} {
        error "landings: $label: the open tie's stub would be shorter than the minimum area allows"
    }
    landing::draw [$open getNet] [list $open $open_x $open_y $open_via] [list $open_x $cut_y] {}

    foreach object [list [$driving getNet] [$open getNet] $reader] {
        $object setDoNotTouch 1
    }
    set gap [landing::gap_box $driving_x $open_x $cut_y]
    if {$gap ne {}} {
        odb::dbObstruction_create [ord::get_db_block] [[[ord::get_db] getTech] findLayer Metal2] {*}$gap
    }
    return [list $driving_x $driving_y $open_x $open_y $cut_y]
}

proc add_switch_landings {} {
    set count 0
    foreach entry [landing::pairs] {
        lassign $entry label driving open reader
        lassign [landing::draw_pair $label $driving $open $reader] driving_x driving_y open_x open_y cut_y
        puts [format "Switch pair %s: landings at (%s, %s) and (%s, %s) um, cut at %s um" $label \
                  [landing::um $driving_x] [landing::um $driving_y] [landing::um $open_x] \
                  [landing::um $open_y] [landing::um $cut_y]]
        incr count
    }
    return $count
}

# The gaps' Metal2 is given back once the last route is done. Returns
# the count of reserves removed.
proc release_switch_gaps {} {
    set wanted [dict create]
    foreach entry [landing::pairs] {
        lassign $entry label driving open reader
        set driving_point [lindex [landing::vias_on [$driving getNet] [landing::pin_boxes $driving]] 0]
        set open_point [lindex [landing::vias_on [$open getNet] [landing::pin_boxes $open]] 0]
        if {$driving_point eq {} || $open_point eq {}} {
            continue
        }
        lassign $driving_point driving_x driving_y
        lassign $open_point open_x open_y
        set gap [landing::gap_box $driving_x $open_x [landing::cut_height $driving_y $open_y]]
        if {$gap ne {}} {
            dict set wanted $gap 1
        }
    }
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$box getTechLayer] getName] eq "Metal2" && [dict exists $wanted $key]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    return $removed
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
