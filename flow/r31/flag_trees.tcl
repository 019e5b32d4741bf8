# ------------------------------------------------------------------
# flag_trees.tcl  Register flags of wide fan-out rebuilt as trees
# ------------------------------------------------------------------

# slot_transmit selects the write data of every bank, on about 450
# crossbar inputs, half of them behind one inverter. The timing-driven
# placement buffers it as a chain of up to twelve minimum-size cells,
# the weakest a buf_1 on 129 fF with 0.81 ns of slew, which no later
# repair touches because its paths meet timing. A tree built and
# frozen before placement held the crossbar cells to the first
# placement's clusters and cost 0.6 ns of setup after the clock tree.
# So once the cells have their places, the placement's repeaters of
# each flag of FLAG_TREE_NETS are taken out, and the flag and its
# inverse get a tree by location each, below a trunk beside the
# flag's register, frozen like the resets'.

source flow/buffer_tree.tcl

namespace eval flag_trees {
    variable repeaters {^sg13g2_(buf|inv|dlygate)}
    variable count 0
}

# Input pins below a net through repeaters, as {iterm inverted}, and
# the repeaters passed
proc flag_trees::leaves {net inverted} {
    set pins  {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $flag_trees::repeaters $master] && ![$inst isDoNotTouch]} {
            set kind   [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
            set output [[$inst findITerm $kind] getNet]
            lassign [flag_trees::leaves $output [expr {$inverted ^ ($kind eq "Y")}]] below passed
            lappend pins {*}$below
            lappend cells $inst {*}$passed
        } else {
            lappend pins [list $iterm $inverted]
        }
    }
    return [list $pins $cells]
}

# A trunk buffer beside the driver of net, driving the tree's top
proc flag_trees::trunk {net tops name region} {
    set block [ord::get_db_block]
    set trunk [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_trunk]
    set wire  [odb::dbNet_create $block ${name}_trunk_net]
    foreach item $tops {
        set load [lindex $item 2]
        $load disconnect
        $load connect $wire
    }
    [$trunk findITerm A] connect $net
    [$trunk findITerm X] connect $wire
    lassign [pin_location [$net getFirstOutput]] x y
    $trunk setLocation $x $y
    $trunk setPlacementStatus PLACED
    if {$region eq "AON"} {
        [$block findGroup AON] addInst $trunk
    }
    connect_new_cell $trunk $region
}

proc rebuild_flag_trees {patterns} {
    set block [ord::get_db_block]
    foreach pattern $patterns {
        set found {}
        foreach net [$block getNets] {
            if {[string match $pattern [string map {\\ {}} [$net getName]]]} {
                lappend found $net
            }
        }
        if {[llength $found] != 1} {
            error "rebuild_flag_trees: [llength $found] nets match the flag $pattern"
        }
        set flag   [lindex $found 0]
        set driver [$flag getFirstOutput]
        if {$driver eq "NULL"} {
            error "rebuild_flag_trees: the flag [$flag getName] has no driver"
        }
        set region [expr {[string match u_aon.* [[$driver getInst] getName]] ? "AON" : "SW"}]

        # The placement's repeaters out, every load back on the flag
        # or on one inverter of it
        lassign [flag_trees::leaves $flag 0] pins cells
        foreach cell $cells {
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    odb::dbInst_destroy $cell
                    odb::dbNet_destroy $net
                    break
                }
            }
        }
        set name     flag_[incr flag_trees::count]
        set inverse  ""
        set inverter ""
        foreach item $pins {
            lassign $item iterm inverted
            if {$inverted && $inverse eq ""} {
                set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] inverse_of_$name]
                set inverse  [odb::dbNet_create $block inverse_of_${name}_net]
                [$inverter findITerm A] connect $flag
                [$inverter findITerm Y] connect $inverse
                lassign [pin_location $driver] x y
                $inverter setLocation $x $y
                $inverter setPlacementStatus PLACED
                connect_new_cell $inverter $region
            }
            set load [$iterm getInst]
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect [expr {$inverted ? $inverse : $flag}]
            $load setDoNotTouch $kept
        }

        # The inverter stays on the flag's own net beside its register,
        # so that neither tree hangs below the other. The loads spread
        # along the spine, so the tree's cells are a size above the
        # resets'. With the resets' sizes a leaf drove 188 fF with
        # 0.60 ns of slew.
        set kept_leaf $buffer_tree::leaf
        set kept_node $buffer_tree::node
        set buffer_tree::leaf sg13g2_buf_4
        set buffer_tree::node sg13g2_buf_8
        set inverter_pin [expr {$inverter eq "" ? "" : [$inverter findITerm A]}]
        foreach net [expr {$inverse eq "" ? [list $flag] : [list $flag $inverse]}] {
            set loads [lmap item [tree_loads $net] {
                expr {[lindex $item 2] eq $inverter_pin ? [continue] : $item}
            }]
            set label [expr {$net eq $flag ? $name : "${name}_inverse"}]
            flag_trees::trunk $net [grow_tree $net $loads $label $region] $label $region
            puts [format "Flag tree %s: %s, %d loads" $label [$net getName] [llength $loads]]
        }
        set buffer_tree::leaf $kept_leaf
        set buffer_tree::node $kept_node
        freeze_tree $name
        if {$inverse ne ""} {
            $inverter setDoNotTouch 1
            $inverse setDoNotTouch 1
        }
        puts "Flag tree $name: [llength $cells] placement repeaters replaced, [llength $pins] loads in all"
    }
}
