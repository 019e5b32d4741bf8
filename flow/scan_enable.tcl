# ------------------------------------------------------------------
# scan_enable.tcl  Balanced buffer tree of scan_en
# ------------------------------------------------------------------

source flow/clusters.tcl
source flow/connect_supplies.tcl

# scan_en reaches every scan flop and clock gate, and repair alone
# grows a chain of buffers twenty deep on it. The tree is built here
# by location instead: no net of it drives more than eight pins, and
# the AON and SW loads hang on trees of their own below the port,
# so that no SW buffer drives an AON flop.
namespace eval scan_enable {
    variable fanout 8
    variable leaf   sg13g2_buf_2
    variable node   sg13g2_buf_4
}

# One level of buffers after another until a net is left to the root
proc grow_tree {root loads label} {
    set tree_fanout $scan_enable::fanout
    set leaf_buffer [[ord::get_db] findMaster $scan_enable::leaf]
    set node_buffer [[ord::get_db] findMaster $scan_enable::node]
    set block       [ord::get_db_block]
    set aon         [$block findGroup AON]

    set level 0
    while {[llength $loads] > $tree_fanout} {
        set master [expr {$level == 0 ? $leaf_buffer : $node_buffer}]
        set next {}
        foreach cluster [location_clusters $loads $tree_fanout] {
            set name   "scan_en_${label}_${level}_[llength $next]"
            set buffer [odb::dbInst_create $block $master $name]
            set net    [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $root
            [$buffer findITerm X] connect $net
            foreach item $cluster {
                set load [lindex $item 2]
                $load disconnect
                $load connect $net
            }
            $buffer setLocation {*}[cluster_center $cluster]
            $buffer setPlacementStatus PLACED
            if {$label eq "aon"} {
                $aon addInst $buffer
            }
            connect_new_cell $buffer [expr {$label eq "aon" ? "AON" : "SW"}]
            lappend next [concat [cluster_center $cluster] [list [$buffer findITerm A]]]
        }
        set loads $next
        incr level
    }
    return $loads
}

set block [ord::get_db_block]
set aon   [$block findGroup AON]
set root  [[$block findBTerm scan_en] getNet]

set loads [dict create aon {} sw {}]
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        set region [expr {[[$iterm getInst] getGroup] eq $aon ? "aon" : "sw"}]
        dict lappend loads $region [concat [pin_location $iterm] [list $iterm]]
    }
}

set tops {}
dict for {region items} $loads {
    lappend tops {*}[grow_tree $root $items $region]
}
grow_tree $root $tops top

foreach inst [$block getInsts] {
    if {[string match scan_en_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}

puts [format "Scan enable tree: %d AON and %d SW loads" \
          [llength [dict get $loads aon]] [llength [dict get $loads sw]]]
