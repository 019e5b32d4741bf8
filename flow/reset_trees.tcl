# ------------------------------------------------------------------
# reset_trees.tcl  Buffer trees of the SW and AHB resets
# ------------------------------------------------------------------

source flow/buffer_tree.tcl

# In shift the SW reset comes straight from dsp_rst_n through the
# synchronizer's bypass, and must reach the fenced registers at the
# far end of each rib within the 9.4 ns bound on asynchronous inputs.
# Repair buffered the net as one chain of about 45 cells and missed
# that bound, so the tree is built here by location and frozen.
set block [ord::get_db_block]
set users [dict create]
foreach inst [$block getInsts] {
    if {![string match u_sw.* [$inst getName]]} {
        continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict incr users [[$pin getNet] getName]
    }
}
set sw_reset ""
set widest   0
dict for {net_name count} $users {
    if {$count > $widest} {
        set sw_reset $net_name
        set widest   $count
    }
}
set root [$block findNet $sw_reset]
if {$root eq "NULL" || [$root getFirstOutput] eq "NULL"} {
    error "reset_trees.tcl: no driven SW reset net found"
}

set loads [tree_loads $root]
grow_tree $root $loads sw_reset SW
freeze_tree sw_reset
puts [format "SW reset tree: %d loads below %s" [llength $loads] \
          [[[$root getFirstOutput] getInst] getName]]

# hresetn reaches the AHB registers and the power sequencer along the
# AON strip. It gets a tree of its own in the strip.
set root  [[$block findBTerm hresetn] getNet]
set loads [tree_loads $root]
grow_tree $root $loads hresetn AON
freeze_tree hresetn
puts [format "AHB reset tree: %d loads" [llength $loads]]
