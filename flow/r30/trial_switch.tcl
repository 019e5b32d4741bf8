# ------------------------------------------------------------------
# trial_switch.tcl  Switch pairs moved to their other tie on Metal2
# ------------------------------------------------------------------

# Each pair of TRIAL_SWITCH_PAIRS, a label of flow/r30/landings.tcl
# such as "bit 3" or u_aon.g_dsp_spare[1].u_spare, moves its reader
# to the other tie, redrawing Metal2 alone. A clock gate pair must go
# from its tie-low to its tie-high. The switch itself is that of the
# revision bits in flow/r21/id_switch.tcl. Run with no bits, that
# script only reads the layout, checks it and writes it unchanged, and
# its procedures then serve every pair.
set ::env(ID_SWITCH_START_DB) $::env(TRIAL_SWITCH_START_DB)
set ::env(ID_SWITCH_BITS)     ""
set ::env(ID_SWITCH_DB)       $::env(TRIAL_SWITCH_DB)
set ::env(ID_SWITCH_DRC)      $::env(TRIAL_SWITCH_DRC)
set ::env(ID_SWITCH_THREADS)  $::env(TRIAL_SWITCH_THREADS)
unset -nocomplain ::env(ID_SWITCH_START_DEF) ::env(ID_SWITCH_DEF)
source flow/r21/id_switch.tcl

source flow/r30/landings.tcl
source flow/r21/reconnect.tcl

if {[info exists ::env(TRIAL_SWITCH_START_DEF)]} {
    write_def $::env(TRIAL_SWITCH_START_DEF)
}
set cells_before [r21::cells]

# ==================================================================
# Dead ends and the jumper's overhang
# ==================================================================

# Where the cut lies below the open landing, the jumper starts at the
# top of the landing's stub and runs down through the via, which
# leaves a dead end of Metal2 above the via. The jumper is cut back
# to the via, whose own Metal2 enclosure covers its end.
namespace eval trial_switch {}

proc trial_switch::ends_at {elements skip x y} {
    foreach element $elements {
        if {$element eq $skip || [lindex $element 0] ne "segment" || [lindex $element 1] ne "Metal2"} {
            continue
        }
        lassign $element - - ax ay bx by
        if {($ax == $x && $ay == $y) || ($bx == $x && $by == $y)} {
            return 1
        }
    }
    return 0
}

# Metal2 ends of a net that meet no via and no other Metal2 shape of
# it. The stub of an open landing is one by design.
proc trial_switch::dead_ends {net} {
    set elements [id_switch::elements $net]
    set count 0
    foreach element $elements {
        lassign $element kind layer ax ay bx by
        if {$kind ne "segment" || $layer ne "Metal2"} {
            continue
        }
        foreach {x y} [list $ax $ay $bx $by] {
            set met 0
            foreach other $elements {
                if {$other ne $element && [id_switch::metal2_in $other [list $x $y $x $y]]} {
                    set met 1
                    break
                }
            }
            if {!$met} {
                incr count
            }
        }
    }
    return $count
}

proc trial_switch::trim {net open} {
    set elements [id_switch::elements $net]
    set vias [id_switch::via1_on $elements [id_layer::pin_boxes $open]]
    if {[llength $vias] != 1} {
        error "trial_switch: [llength $vias] Via1 of [$net getName] on the open tie"
    }
    lassign [lindex $vias 0] - - x y
    set trimmed {}
    foreach element $elements {
        lassign $element kind layer ax ay bx by
        if {$kind ne "segment" || $layer ne "Metal2" || $ax != $x || $bx != $x
            || $y <= min($ay, $by) || $y >= max($ay, $by)} {
            lappend trimmed $element
            continue
        }
        set keep_a [trial_switch::ends_at $elements $element $ax $ay]
        set keep_b [trial_switch::ends_at $elements $element $bx $by]
        if {$keep_a == $keep_b} {
            lappend trimmed $element
            continue
        }
        set far [expr {$keep_a ? $ay : $by}]
        lappend trimmed [list segment Metal2 $x $y $x $far]
        set cut [expr {$keep_a ? $by : $ay}]
        puts "trial_switch: [$net getName]: overhang of [id_layer::um [expr {abs($cut - $y)}]] um past the landing removed"
    }
    if {$trimmed ne $elements} {
        id_switch::encode $net $trimmed
    }
}

# ==================================================================
# Switch
# ==================================================================

set pairs [dict create]
foreach entry [landing::pairs] {
    dict set pairs [lindex $entry 0] [lrange $entry 1 end]
}

set touched {}
foreach label $::env(TRIAL_SWITCH_PAIRS) {
    if {![dict exists $pairs $label]} {
        error "trial_switch: no switch pair $label"
    }
    lassign [dict get $pairs $label] driving open reader
    if {![string match "bit *" $label] && [[[$driving getInst] getMaster] getName] ne "sg13g2_tielo"} {
        error "trial_switch: $label is driven by [[$driving getInst] getName], not by its tie-low"
    }
    set ends_before [expr {[trial_switch::dead_ends [$driving getNet]] + [trial_switch::dead_ends [$open getNet]]}]
    set nets [id_switch::bit [regsub {^bit } $label {}] $driving $open]
    trial_switch::trim [lindex $nets 0] $open
    lappend touched {*}$nets
    set ends_after [expr {[trial_switch::dead_ends [lindex $nets 0]] + [trial_switch::dead_ends [lindex $nets 1]]}]
    if {$ends_after > $ends_before} {
        error "trial_switch: $label: Metal2 dead ends of its two nets rose from $ends_before to $ends_after"
    }
    puts "trial_switch: $label: $ends_before Metal2 dead end(s) of its two nets before the switch, $ends_after after"

    set now [lindex [lmap iterm [[$open getNet] getITerms] {
        if {[$iterm getInst] eq $reader && [$iterm isInputSignal]} {set iterm} else {continue}
    }] 0]
    if {$now eq ""} {
        error "trial_switch: [$reader getName] is not on the other tie of $label after the switch"
    }
    puts "trial_switch: $label: [r21::plain [$reader getName]]/[[$now getMTerm] getName] on [r21::plain [[$open getInst] getName]]"
}

# ==================================================================
# Checks
# ==================================================================

set faults 0
foreach net $touched {
    set pieces [id_switch::open_pieces $net]
    puts "trial_switch: [$net getName]: [llength [$net getITerms]] pins, $pieces connected piece(s)"
    if {$pieces != 1} {
        incr faults
    }
}
if {$faults > 0} {
    error "trial_switch: $faults switched nets are open"
}
r21::compare_cells $cells_before [r21::cells]

set drc_file $::env(TRIAL_SWITCH_DRC)
file delete -force $drc_file
detailed_route -check_only -output_drc $drc_file -verbose 0
if {![file exists $drc_file]} {
    error "trial_switch: the router check wrote no report"
}
set channel [open $drc_file]
set violations [regexp -all {bbox = } [read $channel]]
close $channel
puts "trial_switch: router check, $violations violations"
if {$violations > 0} {
    error "trial_switch: $violations router violations after the switch, see $drc_file"
}

write_db $::env(TRIAL_SWITCH_DB)
if {[info exists ::env(TRIAL_SWITCH_DEF)]} {
    write_def $::env(TRIAL_SWITCH_DEF)
}
