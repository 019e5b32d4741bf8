# ------------------------------------------------------------------
# spares.tcl  Spares, switch ties and root clock gates by name
# ------------------------------------------------------------------

# The database keeps the brackets of a name escaped, so both forms
# are matched.
namespace eval spares {
    variable cluster_pattern {^(u_sw|u_aon)\.g_spare\\?\[(\d+)\\?\]\.u_spare\.}
    variable group_pattern   {^u_aon\.g_dsp_spare\\?\[(\d+)\\?\]\.u_spare\.}
    variable bit_pattern     {^u_aon\..*\.g_bit\\?\[(\d+)\\?\]\.u_tie_(hi|lo)$}
    variable gate_tie_pattern {^(.*\.g_(?:dsp_)?spare\\?\[\d+\\?\]\.u_spare)\.u_gate_tie_(hi|lo)$}
    variable root_gates      {u_aon.u_root_gate u_aon.u_free_gate u_aon.u_free_gate_2}
}

# Cells of every grid cluster, as a dict from {domain index} to
# instances
proc spare_clusters {} {
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $spares::cluster_pattern [$inst getName] -> scope index]} {
            set domain [expr {$scope eq "u_aon" ? "AON" : "SW"}]
            dict lappend clusters [list $domain $index] $inst
        }
    }
    return $clusters
}

# Cells of the AON dsp_clk spare groups, as a dict from index to
# instances
proc dsp_spare_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $spares::group_pattern [$inst getName] -> index]} {
            dict lappend groups $index $inst
        }
    }
    return $groups
}

proc spare_cells {} {
    set cells {}
    dict for {key members} [spare_clusters] {
        lappend cells {*}$members
    }
    dict for {key members} [dsp_spare_groups] {
        lappend cells {*}$members
    }
    return $cells
}

# Tie pairs that a change of Metal2 alone can switch, as a dict from
# a label to {hi INSTANCE lo INSTANCE}: one pair for each revision
# bit, and one for the enable of each spare clock gate
proc switch_ties {} {
    set ties [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp $spares::bit_pattern $name -> bit kind]} {
            set label "bit $bit"
        } elseif {[regexp $spares::gate_tie_pattern $name -> owner kind]} {
            set label [string map {\\ {}} $owner]
        } else {
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne "sg13g2_tie$kind"} {
            error "spares: $name is a $master"
        }
        dict set ties $label $kind $inst
    }
    dict for {label pair} $ties {
        if {![dict exists $pair hi] || ![dict exists $pair lo]} {
            error "spares: $label lacks a tie-high or a tie-low"
        }
    }
    return $ties
}

proc switch_tie_cells {} {
    set cells {}
    dict for {label pair} [switch_ties] {
        lappend cells [dict get $pair hi] [dict get $pair lo]
    }
    return $cells
}

# Output pin of a tie
proc tie_output {inst} {
    return [lindex [lmap iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {set iterm} else {continue}
    }] 0]
}

# The gate cell of u_aon.u_root_gate or of one of the free gates
proc root_gate {scope} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $scope.* [$inst getName]] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "spares: [llength $found] clock gate cells found in $scope"
    }
    return [lindex $found 0]
}

proc root_gate_cells {} {
    return [lmap scope $spares::root_gates {root_gate $scope}]
}

# Cell of the RTL that drives a net, through the repeaters that the
# flow added, or NULL
proc rtl_driver {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[regexp {^u_(sw|aon)\.} [$inst getName]]
            || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# Clamps: cells of u_aon with an input from a cell of u_sw. Repair
# rebuilt one of them as a new cell with no name of u_aon, which the
# region step then took for a SW cell, so the clamps stay as they are.
proc clamp_cells {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match u_aon.* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [rtl_driver [$iterm getNet]]
            if {$driver ne "NULL" && [string match u_sw.* [$driver getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Every cell that repair must leave alone. Steps that connect their
# pins (scan swap and stitch, ties, trees, clock tree) run between
# unlock and lock, because a cell under dont_touch refuses to have a
# pin disconnected.
proc kept_cells {} {
    set cells [spare_cells]
    foreach inst [switch_tie_cells] {
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return [concat $cells [root_gate_cells] [clamp_cells]]
}

proc lock_spares {} {
    set count 0
    foreach inst [kept_cells] {
        $inst setDoNotTouch 1
        incr count
    }
    return $count
}

proc unlock_spares {} {
    foreach inst [kept_cells] {
        $inst setDoNotTouch 0
    }
}
