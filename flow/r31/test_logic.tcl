# ------------------------------------------------------------------
# test_logic.tcl  Observation flops, their trees and taps by query
# ------------------------------------------------------------------

# The test logic of release 3.1 is found by its connections. A test
# gate is a clock gate whose functional enable is test_mode itself,
# behind repeaters of even sense at most. The test flops are the
# flops below a test gate. The tree of a test flop is the set of XOR
# cells in the cone of its D pin, and a tap is an input of the tree
# that no cell of the tree drives.

namespace eval test_logic {
    variable buffers   {^sg13g2_(buf|dlygate)}
    variable repeaters {^sg13g2_(buf|inv|dlygate)}
    variable xor_cells {^sg13g2_xn?or2_}
    # The kit's fanout limit
    variable max_fanout 8
}

# Net above a chain of repeaters of even sense. The placement buffers
# test_mode with inverter pairs too.
proc test_logic::source_net {net} {
    set inverted 0
    set found    $net
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp $test_logic::repeaters [[[$driver getInst] getMaster] getName]]} {
            break
        }
        if {[string match sg13g2_inv* [[[$driver getInst] getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {!$inverted} {
            set found $net
        }
    }
    return $found
}

proc test_logic::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc test_gates {} {
    set block [ord::get_db_block]
    set port  [[$block findBTerm test_mode] getNet]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]
            && [test_logic::source_net [[$inst findITerm GATE] getNet]] eq $port} {
            lappend gates $inst
        }
    }
    return $gates
}

# Flops clocked below the test gates, through the tree's repeaters
proc test_flops {} {
    set flops {}
    foreach gate [test_gates] {
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets] > 0} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst   [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp $test_logic::repeaters $master]} {
                        lappend next [[test_logic::output $inst] getNet]
                    } elseif {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                        lappend flops $inst
                    }
                }
            }
            set nets $next
        }
    }
    return $flops
}

# XOR cells in the cone of a flop's D pin, through repeaters, since
# synthesis put inverters into some trees
proc test_logic::tree {flop} {
    set cells {}
    set nets  [list [[$flop findITerm D] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $test_logic::xor_cells $master] || [regexp $test_logic::repeaters $master]} {
                if {[regexp $test_logic::xor_cells $master]} {
                    lappend cells $inst
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend next [$iterm getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $cells
}

# XOR cells of every test flop's tree
proc observation_cells {} {
    set cells {}
    foreach flop [test_flops] {
        lappend cells {*}[test_logic::tree $flop]
    }
    return [lsort -unique $cells]
}

# Input pins of the tree cells that no tree cell drives
proc observation_taps {cells} {
    set in_tree [dict create]
    foreach cell $cells {
        dict set in_tree $cell 1
    }
    set taps {}
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {![dict exists $in_tree [test_logic::tree_driver [$iterm getNet]]]} {
                lappend taps $iterm
            }
        }
    }
    return $taps
}

# First driver above a net that is no repeater
proc test_logic::tree_driver {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp $test_logic::repeaters [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# The flops are under dont_touch from before the floorplan, which
# removes logic without loads, until the scan swap makes them anew.
# The tree cells stay under dont_touch to the end, so that repair
# leaves every tap on its cell.
proc lock_test_logic {} {
    set flops [test_flops]
    set cells [observation_cells]
    foreach inst [concat $flops $cells] {
        $inst setDoNotTouch 1
    }
    return [list [llength [test_gates]] [llength $flops] [llength $cells]]
}

proc unlock_test_flops {} {
    foreach inst [test_flops] {
        $inst setDoNotTouch 0
    }
}

# The tree cells leave dont_touch only while the supplies are first
# connected, since a cell under dont_touch takes no new connection
proc set_observation_cells_kept {kept} {
    foreach inst [observation_cells] {
        $inst setDoNotTouch $kept
    }
}

# ==================================================================
# Taps onto the macro pins
# ==================================================================

# Each tap was taken in the RTL from the signal that drives a macro
# input pin. Repair then puts hold buffers in front of the macro, so
# that the tap no longer sees what the pin sees. Every tap whose
# source net, above repeaters of even sense, also drives input pins
# of the macro of its own wrapper moves onto one of those pins' own
# nets, the nearest first, one tap to a pin, on a net that keeps
# within the kit's fanout limit. Several BIST data pins share one
# buffer's net, which often holds eight pins already. Buffers left
# without a load go. Returns the counts of taps, of taps at macro
# pins, of those moved, of those that found only full nets and of
# buffers removed.
proc move_taps_to_macro_pins {} {
    set block [ord::get_db_block]

    # Macro input pins by wrapper and source net
    set pins [dict create]
    foreach macro [$block getInsts] {
        if {![$macro isBlock]} {
            continue
        }
        set wrapper [regsub {\.u_macro$} [string map {\\ {}} [$macro getName]] {}]
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
                continue
            }
            dict lappend pins [list $wrapper [[test_logic::source_net [$iterm getNet]] getName]] $iterm
        }
    }

    set cells [observation_cells]
    set taps  [observation_taps $cells]
    set wrappers [lsort -unique [lmap key [dict keys $pins] {lindex $key 0}]]
    set groups [dict create]
    foreach tap $taps {
        set name [string map {\\ {}} [[$tap getInst] getName]]
        set owner ""
        foreach wrapper $wrappers {
            if {[string first "$wrapper." $name] == 0 && [string length $wrapper] > [string length $owner]} {
                set owner $wrapper
            }
        }
        set key [list $owner [[test_logic::source_net [$tap getNet]] getName]]
        if {$owner ne "" && [dict exists $pins $key]} {
            dict lappend groups $key $tap
        }
    }

    # Taps already on a pin's net keep that pin, the others take the
    # nearest pin left
    set at_pins 0
    set moved   0
    set full    0
    set emptied {}
    dict for {key group} $groups {
        set free [dict get $pins $key]
        set waiting {}
        foreach tap $group {
            set same [lsearch -exact [lmap pin $free {$pin getNet}] [$tap getNet]]
            if {$same >= 0} {
                set free [lreplace $free $same $same]
            } else {
                lappend waiting $tap
            }
            incr at_pins
        }
        foreach tap $waiting {
            lassign [$tap getAvgXY] - tap_x tap_y
            set best -1
            set best_distance Inf
            for {set k 0} {$k < [llength $free]} {incr k} {
                set net [[lindex $free $k] getNet]
                if {[test_logic::load_count $net] >= $test_logic::max_fanout} {
                    continue
                }
                lassign [[lindex $free $k] getAvgXY] - pin_x pin_y
                set distance [expr {abs($pin_x - $tap_x) + abs($pin_y - $tap_y)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            if {$best < 0} {
                incr full
                continue
            }
            set target [[lindex $free $best] getNet]
            set free [lreplace $free $best $best]

            set cell [$tap getInst]
            set kept [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            lappend emptied [$tap getNet]
            $tap disconnect
            $tap connect $target
            $cell setDoNotTouch $kept
            incr moved
        }
    }

    # Repeaters that drove only a tap that moved. Repair drives some taps
    # through inverter pairs, so inverters go too.
    set removed 0
    while {[llength $emptied] > 0} {
        set next {}
        foreach net [lsort -unique $emptied] {
            set driver [$net getFirstOutput]
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {$driver eq "NULL" || [llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
                continue
            }
            set inst [$driver getInst]
            if {![regexp $test_logic::repeaters [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set above [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            lappend next $above
            incr removed
        }
        set emptied $next
    }
    return [list [llength $taps] $at_pins $moved $full $removed]
}

proc test_logic::load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A design whose trees reach no macro pin has lost its taps to an
# earlier step, so the flow stops there.
proc report_tap_move {stage} {
    lassign [move_taps_to_macro_pins] taps at_pins moved full removed
    if {$at_pins == 0} {
        error "report_tap_move: $taps observation taps, none of them at a macro pin, after $stage"
    }
    puts "Observation taps after $stage: $taps taps, $at_pins at macro pins, $moved moved onto the pins' own nets,\
          $full left where every pin's net was full, $removed repeaters left without a load removed"
    return $moved
}
