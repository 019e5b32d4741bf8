# ------------------------------------------------------------------
# counts.tcl  Instance counts and buffer tree shapes
# ------------------------------------------------------------------

# Levels of buffers and widest fanout below a net
proc tree_shape {root} {
    set nets   [list $root]
    set depth  0
    set widest 0
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set master [[$iterm getInst] getMaster]
                if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                    foreach pin [[$iterm getInst] getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        if {[llength $next] > 0} {
            incr depth
        }
        set nets $next
    }
    return [list $depth $widest]
}

# Net above the last buffer of a tree whose names start with prefix
proc tree_root {inst prefix} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match ${prefix}_* [[$driver getInst] getName]]} {
        set net    [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    return $net
}

proc report_counts {stage} {
    set block [ord::get_db_block]
    set count [dict create all 0 macros 0 buffers 0 ties 0 fill 0]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[$inst isBlock]} {
            dict incr count macros
        } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
            dict incr count fill
            continue
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
            dict incr count buffers
        } elseif {[string match sg13g2_tie* $name]} {
            dict incr count ties
        }
        dict incr count all
    }

    set scan_en [tree_shape [[$block findBTerm scan_en] getNet]]
    set hresetn [tree_shape [[$block findBTerm hresetn] getNet]]
    set sw_reset {0 0}
    set leaf [$block findInst sw_reset_0_0]
    if {$leaf ne "NULL"} {
        set sw_reset [tree_shape [tree_root $leaf sw_reset]]
    }

    puts [format "Instances after %s: %d cells and %d macros, %d buffers, inverters and delay cells, %d ties" \
              $stage [expr {[dict get $count all] - [dict get $count macros]}] [dict get $count macros] \
              [dict get $count buffers] [dict get $count ties]]
    puts [format "Trees after %s: scan_en %d levels, SW reset %d, hresetn %d, fanout at most %d, %d and %d" \
              $stage [lindex $scan_en 0] [lindex $sw_reset 0] [lindex $hresetn 0] \
              [lindex $scan_en 1] [lindex $sw_reset 1] [lindex $hresetn 1]]
}
