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
# AON strip. It gets a tree of its own in the strip. Synthesis can feed
# those resets through inverters and buffers of its own, when it shares
# hresetn's inverse with logic, and the port's net then drives a single
# inverter. Repair later turns such a net into long chains. Where the net
# that reaches most of the AON registers' RESET_B pins is not the port's
# own, every load that those cells give hresetn's polarity is moved onto
# the port's net, the cells left without a load are removed, and the
# tree is grown on the port's net, as for a netlist without them. Loads
# that take hresetn inverted keep their inverters.
proc reset_network {net parity cells_name leaves_name} {
    upvar $cells_name cells $leaves_name leaves
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_} $cell -> kind]} {
            set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
            lappend cells $inst
            reset_network [$out getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}] cells leaves
        } else {
            lappend leaves [list $iterm $parity]
        }
    }
}

set port_net [[$block findBTerm hresetn] getNet]
set users    [dict create]
foreach inst [$block getInsts] {
    if {![string match u_aon.* [$inst getName]]} {
        continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict incr users [[$pin getNet] getName]
    }
}
set widest_net $port_net
set widest     0
dict for {net_name count} $users {
    if {$count > $widest} {
        set widest_net [$block findNet $net_name]
        set widest     $count
    }
}
if {$widest_net ne $port_net} {
    set cells  {}
    set leaves {}
    reset_network $port_net 0 cells leaves
    set moved 0
    foreach leaf $leaves {
        lassign $leaf iterm parity
        if {$parity == 0 && [$iterm getNet] ne $port_net} {
            $iterm disconnect
            $iterm connect $port_net
            incr moved
        }
    }
    set removed 1
    set count   0
    while {$removed} {
        set removed 0
        set kept {}
        foreach inst $cells {
            set kind [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]
            set net  [[$inst findITerm $kind] getNet]
            set used 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set used 1
                }
            }
            if {$used} {
                lappend kept $inst
            } else {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                set removed 1
                incr count
            }
        }
        set cells $kept
    }
    puts [format "AHB reset: %d loads moved onto hresetn, %d of synthesis's cells removed, %d kept" \
              $moved $count [llength $cells]]
}
set root  $port_net
set loads [tree_loads $root]
grow_tree $root $loads hresetn AON
freeze_tree hresetn
puts [format "AHB reset tree: %d loads" [llength $loads]]
