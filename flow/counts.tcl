# ------------------------------------------------------------------
# counts.tcl  Instance counts and scan_en tree shape
# ------------------------------------------------------------------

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

    # Levels and widest fanout of the buffers below the scan_en port
    set nets  [list [[$block findBTerm scan_en] getNet]]
    set depth 0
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

    puts [format "Instances after %s: %d cells and %d macros, %d buffers, inverters and delay cells, %d ties; scan_en tree %d levels, fanout at most %d" \
              $stage [expr {[dict get $count all] - [dict get $count macros]}] [dict get $count macros] \
              [dict get $count buffers] [dict get $count ties] $depth $widest]
}
