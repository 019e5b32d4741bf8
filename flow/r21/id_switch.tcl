# ------------------------------------------------------------------
# id_switch.tcl  Revision bits moved to their other tie on Metal2
# ------------------------------------------------------------------

# For each bit of ID_SWITCH_BITS the bit's net leaves its driving tie
# for the open one, and only Metal2 is redrawn. The bit net's Metal2
# wire is cut off the driving tie's Via1, which keeps a Metal2 landing
# of minimum area on a net of its own. A Metal2 jumper joins the open
# tie's stub to what is left of the bit net's wire. Via1 and Metal1
# stay as they are, and every tie stays on a net, because the frozen
# check takes a cell with no net for a removed one.
source flow/r20/id_layer.tcl

namespace eval id_switch {}

# Decoded wire as one element per shape, each drawn again as a path of
# its own: {segment LAYER x0 y0 x1 y1}, {via NAME x y} and
# {rect LAYER x y dx0 dy0 dx1 dy1}. Only the codes that the router and
# the landing step write are taken, so that nothing is lost unseen.
proc id_switch::elements {net} {
    set elements {}
    if {[$net getWire] eq "NULL"} {
        return $elements
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set previous {}
    while {[set code [$decoder next]] != 12} {
        switch $code {
            0 {
                if {[$decoder getWireType] ne "ROUTED"} {
                    error "id_switch: [$net getName] has a [$decoder getWireType] path"
                }
                set layer [[$decoder getLayer] getName]
                set previous {}
            }
            4 {
                set point [$decoder getPoint]
                if {$previous ne {} && $point ne $previous} {
                    lappend elements [list segment $layer {*}$previous {*}$point]
                }
                set previous $point
            }
            7 {
                lappend elements [list via [[$decoder getTechVia] getName] {*}$previous]
                set layer [[$decoder getLayer] getName]
            }
            8 {
                lappend elements [list rect $layer {*}$previous {*}[$decoder getRect]]
            }
            default {
                error "id_switch: [$net getName] holds wire code $code, which this script does not redraw"
            }
        }
    }
    return $elements
}

proc id_switch::encode {net elements} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set tech    [[ord::get_db] getTech]
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach element $elements {
        switch [lindex $element 0] {
            segment {
                lassign $element - layer x0 y0 x1 y1
                $encoder newPath [$tech findLayer $layer] ROUTED
                $encoder addPoint $x0 $y0
                $encoder addPoint $x1 $y1
            }
            via {
                lassign $element - name x y
                set via [$tech findVia $name]
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia $via
            }
            rect {
                lassign $element - layer x y dx0 dy0 dx1 dy1
                $encoder newPath [$tech findLayer $layer] ROUTED
                $encoder addPoint $x $y
                $encoder addRect $dx0 $dy0 $dx1 $dy1
            }
        }
    }
    $encoder end
}

# Via1 elements whose centre lies on one of the boxes
proc id_switch::via1_on {elements boxes} {
    set found {}
    foreach element $elements {
        if {[lindex $element 0] ne "via" || ![string match Via1_* [lindex $element 1]]} {
            continue
        }
        lassign $element - - x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && $element ni $found} {
                lappend found $element
            }
        }
    }
    return $found
}

# Does a Metal2 element of the bit net reach into the box?
proc id_switch::metal2_in {element box} {
    lassign $box x0 y0 x1 y1
    set half [expr {[[[[ord::get_db] getTech] findLayer Metal2] getWidth] / 2}]
    switch [lindex $element 0] {
        segment {
            lassign $element - layer ax ay bx by
            if {$layer ne "Metal2"} {
                return 0
            }
            set ex0 [expr {min($ax, $bx) - $half}]
            set ey0 [expr {min($ay, $by) - $half}]
            set ex1 [expr {max($ax, $bx) + $half}]
            set ey1 [expr {max($ay, $by) + $half}]
        }
        via {
            lassign $element - name x y
            set via [[[ord::get_db] getTech] findVia $name]
            if {"Metal2" ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
                return 0
            }
            set ex0 [expr {$x - 150}]
            set ey0 [expr {$y - 150}]
            set ex1 [expr {$x + 150}]
            set ey1 [expr {$y + 150}]
        }
        rect {
            lassign $element - layer x y dx0 dy0 dx1 dy1
            if {$layer ne "Metal2"} {
                return 0
            }
            set ex0 [expr {$x + $dx0}]
            set ey0 [expr {$y + $dy0}]
            set ex1 [expr {$x + $dx1}]
            set ey1 [expr {$y + $dy1}]
        }
    }
    return [expr {$ex0 < $x1 && $x0 < $ex1 && $ey0 < $y1 && $y0 < $ey1}]
}

# ==================================================================
# Switch of one bit
# ==================================================================

proc id_switch::bit {bit driving open} {
    set tech   [[ord::get_db] getTech]
    set metal2 [$tech findLayer Metal2]
    set width  [$metal2 getWidth]
    set space  [$metal2 getSpacing]
    set stub   [expr {[$metal2 getArea] / $width - $width + 10}]
    set reach  [expr {$stub + $width + $space}]

    set bit_net  [$driving getNet]
    set open_net [$open getNet]
    if {$open_net eq "NULL"} {
        error "id_switch: bit $bit: the open tie [[$open getInst] getName] has no net"
    }
    if {[llength [$open_net getITerms]] != 1 || [llength [$open_net getBTerms]] != 0} {
        error "id_switch: bit $bit: [$open_net getName] carries more than the open tie"
    }
    set bit_elements  [id_switch::elements $bit_net]
    set open_elements [id_switch::elements $open_net]

    set landings [id_switch::via1_on $bit_elements [id_layer::pin_boxes $driving]]
    set open_vias [id_switch::via1_on $open_elements [id_layer::pin_boxes $open]]
    if {[llength $landings] == 0} {
        error "id_switch: bit $bit: no Via1 of [$bit_net getName] on the driving tie"
    }
    if {[llength $open_vias] != 1} {
        error "id_switch: bit $bit: [llength $open_vias] Via1 on the open tie, one expected"
    }
    lassign [lindex $open_vias 0] - - open_x open_y

    # Cut at every landing of the driving tie
    set kept     $bit_elements
    set own      {}
    set joins    {}
    foreach landing $landings {
        lassign $landing - - x y
        set kept [lsearch -all -inline -not -exact $kept $landing]
        lappend own $landing

        set legs {}
        foreach element $kept {
            if {[lindex $element 0] eq "segment" && [lindex $element 1] eq "Metal2"} {
                lassign $element - - ax ay bx by
                if {($ax == $x && $ay == $y) || ($bx == $x && $by == $y)} {
                    lappend legs $element
                } elseif {[id_switch::metal2_in $element [list $x $y $x $y]]} {
                    error "id_switch: bit $bit: Metal2 of [$bit_net getName] runs over the landing at ($x, $y)"
                }
            } elseif {[id_switch::metal2_in $element [list $x $y $x $y]]} {
                error "id_switch: bit $bit: $element stands on the landing at ($x, $y)"
            }
        }
        if {[llength $legs] != 1} {
            error "id_switch: bit $bit: [llength $legs] Metal2 wires leave the landing at ($x, $y), one expected"
        }
        set leg [lindex $legs 0]
        lassign $leg - - ax ay bx by
        if {$ax != $x || $ay != $y} {
            lassign [list $bx $by $ax $ay] ax ay bx by
        }
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$length < $reach} {
            error "id_switch: bit $bit: the Metal2 wire off ($x, $y) is [id_layer::um $length] um, and the cut needs [id_layer::um $reach] um"
        }
        set step_x [expr {($bx - $ax) / $length}]
        set step_y [expr {($by - $ay) / $length}]

        # The landing keeps the first stub length of the leg, and the
        # bit net starts again one spacing past its end
        set cut_x [expr {$ax + $step_x * $reach}]
        set cut_y [expr {$ay + $step_y * $reach}]
        set gap [list [expr {min($ax, $cut_x) - $width}] [expr {min($ay, $cut_y) - $width}] \
                      [expr {max($ax, $cut_x) + $width}] [expr {max($ay, $cut_y) + $width}]]
        set kept [lsearch -all -inline -not -exact $kept $leg]
        foreach element $kept {
            if {[id_switch::metal2_in $element $gap]} {
                error "id_switch: bit $bit: $element of [$bit_net getName] lies in the cut near ($x, $y)"
            }
        }
        lappend own [list segment Metal2 $ax $ay [expr {$ax + $step_x * $stub}] [expr {$ay + $step_y * $stub}]]
        if {$cut_x != $bx || $cut_y != $by} {
            lappend kept [list segment Metal2 $cut_x $cut_y $bx $by]
        }
        lappend joins [list $cut_x $cut_y]
    }

    # Jumper from the open tie's Via1, along the stub's track and then
    # across to the nearest cut end
    set best {}
    foreach join $joins {
        lassign $join x y
        set distance [expr {abs($x - $open_x) + abs($y - $open_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    lassign $best - join_x join_y

    # The router takes two wires of one net that lie on each other for
    # a fault, so a stub on the jumper's track is lengthened instead
    set stubs {}
    foreach element $open_elements {
        lassign $element kind layer ax ay bx by
        if {$kind eq "segment" && $layer eq "Metal2" && $ax == $open_x && $bx == $open_x
            && min($ay, $by) <= $open_y && $open_y <= max($ay, $by)} {
            lappend stubs $element
        }
    }
    set low  $open_y
    set high $open_y
    foreach element $stubs {
        lassign $element - - - ay - by
        set low  [expr {min($low, $ay, $by)}]
        set high [expr {max($high, $ay, $by)}]
    }
    set jumper {}
    if {$join_y < $low || $join_y > $high} {
        foreach element $stubs {
            set open_elements [lsearch -all -inline -not -exact $open_elements $element]
        }
        lappend jumper [list segment Metal2 $open_x [expr {$join_y < $low ? $high : $low}] $open_x $join_y]
    }
    if {$join_x != $open_x} {
        lappend jumper [list segment Metal2 $open_x $join_y $join_x $join_y]
    }

    # Netlist: the ties trade nets, so the old driver keeps the open net
    foreach object [list [$driving getInst] [$open getInst] $bit_net $open_net] {
        $object setDoNotTouch 0
    }
    $driving disconnect
    $open connect $bit_net
    $driving connect $open_net
    foreach object [list [$driving getInst] [$open getInst] $bit_net $open_net] {
        $object setDoNotTouch 1
    }

    id_switch::encode $bit_net [concat $kept $open_elements $jumper]
    id_switch::encode $open_net $own

    puts [format "id_switch: bit %s: %s now on %s, %s on %s; %d landing(s) cut, jumper of %s um" $bit \
              [[$open getInst] getName] [$bit_net getName] [[$driving getInst] getName] [$open_net getName] \
              [llength $landings] \
              [id_layer::um [expr {abs($join_x - $open_x) + abs($join_y - $open_y)}]]]
    return [list $bit_net $open_net]
}

# ==================================================================
# Connection check
# ==================================================================

proc id_switch::root {parent group} {
    while {[dict get $parent $group] != $group} {
        set group [dict get $parent $group]
    }
    return $group
}

# Shapes of a net's wire and the Metal1 boxes of its pins are merged
# by overlap on one layer, vias joining their layers. Every pin must
# end up in one group with all of the wire.
proc id_switch::open_pieces {net} {
    set boxes {}
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set group [llength $boxes]
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            foreach box [[$shape getTechVia] getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                   [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $group]
            }
        } else {
            lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $group]
        }
    }
    foreach iterm [$net getITerms] {
        set group [llength $boxes]
        foreach box [id_layer::pin_boxes $iterm] {
            lappend boxes [list Metal1 {*}$box $group]
        }
    }

    set parent {}
    foreach box $boxes {
        dict set parent [lindex $box 5] [lindex $box 5]
    }
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] layer ax0 ay0 ax1 ay1 a
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] other bx0 by0 bx1 by1 b
            if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                dict set parent [id_switch::root $parent $a] [id_switch::root $parent $b]
            }
        }
    }
    set roots {}
    foreach box $boxes {
        set root [id_switch::root $parent [lindex $box 5]]
        if {$root ni $roots} {
            lappend roots $root
        }
    }
    return [llength $roots]
}

# ==================================================================
# Run
# ==================================================================

read_db $::env(ID_SWITCH_START_DB)
if {[info exists ::env(ID_SWITCH_START_DEF)]} {
    write_def $::env(ID_SWITCH_START_DEF)
}
set_thread_count [expr {[info exists ::env(ID_SWITCH_THREADS)] ? $::env(ID_SWITCH_THREADS) : 4}]

set pairs [dict create]
foreach entry [id_layer::pairs] {
    dict set pairs [lindex $entry 0] [lrange $entry 1 end]
}

# Open tie nets end in a dead end by design, so only a rise counts
set wiring_before [check_wiring]

set touched {}
foreach bit $::env(ID_SWITCH_BITS) {
    if {![dict exists $pairs $bit]} {
        error "id_switch: no revision bit $bit"
    }
    lassign [dict get $pairs $bit] driving open reader
    lappend touched {*}[id_switch::bit $bit $driving $open]
}

set faults 0
foreach net $touched {
    set pieces [id_switch::open_pieces $net]
    puts "id_switch: [$net getName]: [llength [$net getITerms]] pins, $pieces connected piece(s)"
    if {$pieces != 1} {
        incr faults
    }
}
if {$faults > 0} {
    error "id_switch: $faults switched nets are open"
}
set wiring_after [check_wiring]
if {$wiring_after > $wiring_before} {
    error "id_switch: wiring faults rose from $wiring_before to $wiring_after"
}

# Router check of the whole layout, which must stay clean
set drc_file $::env(ID_SWITCH_DRC)
file delete -force $drc_file
detailed_route -check_only -output_drc $drc_file -verbose 0
if {![file exists $drc_file]} {
    error "id_switch: the router check wrote no report"
}
set channel [open $drc_file]
set violations [regexp -all {bbox = } [read $channel]]
close $channel
puts "id_switch: router check, $violations violations"
if {$violations > 0} {
    error "id_switch: $violations router violations after the switch, see $drc_file"
}

write_db $::env(ID_SWITCH_DB)
if {[info exists ::env(ID_SWITCH_DEF)]} {
    write_def $::env(ID_SWITCH_DEF)
}
