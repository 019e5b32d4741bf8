# ------------------------------------------------------------------
# domains.tcl  Cells added by the flow given to a power region
# ------------------------------------------------------------------

# Buffers, inverters and ties that the flow adds belong to no region.
# A cell fed from SW stays in SW, so that every cell between a SW
# driver and its clamp is powered with it. A cell fed from AON or a
# port joins AON if anything after it is AON or a port, since SW may
# be off. Cells of the RTL keep the region of their hierarchy.

namespace eval domains {
    variable known [dict create]

    proc of_hierarchy {inst} {
        set name [$inst getName]
        if {[string match u_aon.* $name]} {
            return AON
        }
        if {[string match u_sw.* $name]} {
            return SW
        }
        return ""
    }

    proc feeds_aon {inst} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} {
                return 1
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                set region [of_hierarchy $cell]
                if {$region eq "AON" || ($region eq "" && [feeds_aon $cell])} {
                    return 1
                }
            }
        }
        return 0
    }

    proc region {inst} {
        variable known
        set region [of_hierarchy $inst]
        if {$region ne ""} {
            return $region
        }
        set name [$inst getName]
        if {[dict exists $known $name]} {
            return [dict get $known $name]
        }
        set region ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [region [$driver getInst]] eq "SW"} {
                set region SW
            }
        }
        if {$region eq ""} {
            set region [expr {[feeds_aon $inst] ? "AON" : "SW"}]
        }
        dict set known $name $region
        return $region
    }
}

set block    [ord::get_db_block]
set group    [$block findGroup AON]
set strip    [lindex [[$block findRegion AON] getBoundaries] 0]
set row_h    [[[lindex [$block getRows] 0] getSite] getHeight]
set assigned [dict create AON 0 SW 0]

foreach inst [$block getInsts] {
    if {[$inst isBlock] || [domains::of_hierarchy $inst] ne ""} {
        continue
    }
    set region [domains::region $inst]
    set member [expr {[$inst getGroup] eq $group}]
    lassign [$inst getLocation] x y
    if {$region eq "AON" && !$member} {
        $group addInst $inst
    } elseif {$region eq "SW" && $member} {
        $group removeInst $inst
    }

    # Start the legalizer on the right side of the strip's edge
    if {[$inst isPlaced] && ![$inst isFixed]} {
        if {$region eq "AON" && $y >= [$strip yMax]} {
            $inst setLocation $x [expr {[$strip yMax] - 2 * $row_h}]
        } elseif {$region eq "SW" && $y < [$strip yMax]} {
            $inst setLocation $x [expr {[$strip yMax] + $row_h}]
        }
    }
    dict incr assigned $region
}

puts "Domains: [dict get $assigned AON] added cells in AON, [dict get $assigned SW] in SW"
