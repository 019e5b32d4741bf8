# ------------------------------------------------------------------
# spares.tcl  Spare cells and revision ties found by name
# ------------------------------------------------------------------

# A cluster's cells are u_sw.g_spare[k].u_spare.* in SW and
# u_aon.g_spare[k].u_spare.* in AON. The database keeps the brackets
# escaped, so both forms are matched.
namespace eval spares {
    variable cluster_pattern {^(u_sw|u_aon)\.g_spare\\?\[(\d+)\\?\]\.u_spare\.}
    variable tie_pattern     {^u_aon\..*\.g_bit\\?\[(\d+)\\?\]\.u_tie_(hi|lo)$}
}

# Cells of every cluster, as a dict from {domain index} to instances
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

proc spare_cells {} {
    set cells {}
    dict for {key members} [spare_clusters] {
        lappend cells {*}$members
    }
    return $cells
}

# Revision ties, as a dict from bit to {hi lo}
proc revision_ties {} {
    set ties [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $spares::tie_pattern [$inst getName] -> bit kind]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {$master ne "sg13g2_tie$kind"} {
            error "spares: [$inst getName] is a $master"
        }
        dict set ties $bit $kind $inst
    }
    dict for {bit pair} $ties {
        if {![dict exists $pair hi] || ![dict exists $pair lo]} {
            error "spares: revision bit $bit lacks a tie-high or a tie-low"
        }
    }
    return $ties
}

proc revision_tie_cells {} {
    set cells {}
    dict for {bit pair} [revision_ties] {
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

# Steps that connect pins of a spare (scan swap and stitch, ties,
# trees, clock tree) run between unlock and lock, because a cell
# under dont_touch refuses to have a pin disconnected.
proc lock_spares {} {
    set count 0
    foreach inst [concat [spare_cells] [revision_tie_cells]] {
        $inst setDoNotTouch 1
        incr count
    }
    return $count
}

proc unlock_spares {} {
    foreach inst [concat [spare_cells] [revision_tie_cells]] {
        $inst setDoNotTouch 0
    }
}
