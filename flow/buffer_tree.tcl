# ------------------------------------------------------------------
# buffer_tree.tcl  Buffer trees of wide nets, built by location
# ------------------------------------------------------------------

source flow/clusters.tcl
source flow/connect_supplies.tcl

namespace eval buffer_tree {
    variable fanout 8
    variable leaf   sg13g2_buf_2
    variable node   sg13g2_buf_4
}

# One level of buffers after another until a net is left to the root.
# Loads are {x y iterm}. Returns the top level in the same form.
proc grow_tree {root loads name region} {
    set leaf_buffer [[ord::get_db] findMaster $buffer_tree::leaf]
    set node_buffer [[ord::get_db] findMaster $buffer_tree::node]
    set block       [ord::get_db_block]
    set aon         [$block findGroup AON]

    set level 0
    while {[llength $loads] > $buffer_tree::fanout} {
        set master [expr {$level == 0 ? $leaf_buffer : $node_buffer}]
        set next {}
        foreach cluster [location_clusters $loads $buffer_tree::fanout] {
            set buffer_name "${name}_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set net    [odb::dbNet_create $block ${buffer_name}_net]
            [$buffer findITerm A] connect $root
            [$buffer findITerm X] connect $net
            foreach item $cluster {
                set load [lindex $item 2]
                $load disconnect
                $load connect $net
            }
            $buffer setLocation {*}[cluster_center $cluster]
            $buffer setPlacementStatus PLACED
            if {$region eq "AON"} {
                $aon addInst $buffer
            }
            connect_new_cell $buffer $region
            lappend next [concat [cluster_center $cluster] [list [$buffer findITerm A]]]
        }
        set loads $next
        incr level
    }
    return $loads
}

# Input pins of a net as tree loads
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [concat [pin_location $iterm] [list $iterm]]
        }
    }
    return $loads
}

# A tree is frozen only once it is complete, because a cell or net
# under dont_touch takes no new connection.
proc freeze_tree {prefix} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            $inst setDoNotTouch 1
            [[$inst findITerm X] getNet] setDoNotTouch 1
        }
    }
}
