# ------------------------------------------------------------------
# scan_enable.tcl  Balanced buffer tree of scan_en
# ------------------------------------------------------------------

source flow/buffer_tree.tcl

# scan_en reaches every scan flop and clock gate, and repair alone
# grows a chain of buffers twenty deep on it. The AON and SW loads
# hang on trees of their own below the port, so that no SW buffer
# drives an AON flop.
set block [ord::get_db_block]
set aon   [$block findGroup AON]
set root  [[$block findBTerm scan_en] getNet]

set loads [dict create aon {} sw {}]
foreach item [tree_loads $root] {
    set region [expr {[[[lindex $item 2] getInst] getGroup] eq $aon ? "aon" : "sw"}]
    dict lappend loads $region $item
}

set tops {}
dict for {region items} $loads {
    lappend tops {*}[grow_tree $root $items scan_en_$region [string toupper $region]]
}
# Where the two trees end in more tops than one buffer drives, a level
# of buffers joins them. It sits in the AON strip beside the port, on
# VDD_AON, since it drives the AON tree's tops as well; a level on
# VDD_SW would also be placed among those tops in the strip, whose
# rails are VDD_AON.
grow_tree $root $tops scan_en_top AON
freeze_tree scan_en

puts [format "Scan enable tree: %d AON and %d SW loads" \
          [llength [dict get $loads aon]] [llength [dict get $loads sw]]]
