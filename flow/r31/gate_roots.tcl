# ------------------------------------------------------------------
# gate_roots.tcl  Tree repeaters moved from above clock gates to below
# ------------------------------------------------------------------

# The tree builder takes each clock gate as one sink of its parent
# tree, and a gate that stands apart from other sinks becomes a
# cluster of its own with a leaf buffer, sometimes two, that drives
# that gate alone. On the 3.0 layout 16 gates had 20 such repeaters,
# which toggle whenever their parent clock runs, the root gate's
# branch or hclk, also while their gate is closed. Each chain is
# taken out and the same cells are put right below the gate instead,
# so that each register of the branch keeps about the same latency
# and the repeaters are clocked only with their branch.

source flow/connect_supplies.tcl

namespace eval gate_roots {
    variable repeaters {^sg13g2_(buf|inv|dlygate)}
    variable count 0
    variable kept  0
}

# Repeaters above a gate that drive nothing else, nearest first
proc gate_roots::chain {gate} {
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set driver [$net getFirstOutput]
        if {[llength $loads] != 1 || $driver eq "NULL"
            || ![regexp $gate_roots::repeaters [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

proc gate_roots::output {inst} {
    set pin [$inst findITerm X]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm Y]
    }
    return $pin
}

# Returns the count of gates and of repeaters moved
proc lower_gate_repeaters {skipped} {
    set block  [ord::get_db_block]
    set aon    [$block findGroup AON]
    set gates  0
    set moved  0
    set found {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && $inst ni $skipped} {
            lappend found $inst
        }
    }
    foreach gate $found {
        set chain [gate_roots::chain $gate]
        if {[llength $chain] == 0} {
            continue
        }

        # A chain that inverts keeps its inverter farthest up above the
        # gate, so that the gate's clock keeps its sense, and the rest
        # moves.
        set masters [lmap cell $chain {[$cell getMaster] getName}]
        set inverters [lsearch -all $masters sg13g2_inv*]
        set keep ""
        if {[llength $inverters] % 2} {
            set keep [lindex $chain [lindex $inverters end]]
            incr ::gate_roots::kept
        }
        set removed [lmap cell $chain {expr {$cell eq $keep ? [continue] : $cell}}]
        if {[llength $removed] == 0} {
            continue
        }
        set masters [lmap cell $removed {[$cell getMaster] getName}]
        set parent  [[[lindex $chain end] findITerm A] getNet]
        set region  [expr {[$gate getGroup] eq $aon ? "AON" : "SW"}]

        # Take the chain out and hang the gate on the parent net, or on
        # the inverter kept
        set kept [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        [$gate findITerm CLK] disconnect
        if {$keep ne ""} {
            [$keep findITerm A] disconnect
        }
        foreach cell $removed {
            set net [[gate_roots::output $cell] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
        }
        if {$keep ne ""} {
            [$keep findITerm A] connect $parent
            [$gate findITerm CLK] connect [[gate_roots::output $keep] getNet]
        } else {
            [$gate findITerm CLK] connect $parent
        }
        $gate setDoNotTouch $kept

        # The same cells below the gate. The one that stood farthest up
        # drove the longest wire, so it goes in first and ends up
        # driving the branch.
        lassign [$gate getLocation] x y
        foreach master [lreverse $masters] {
            set branch [[$gate findITerm GCLK] getNet]
            set name   gate_repeater_[incr gate_roots::count]
            set cell   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set net    [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            foreach iterm [$branch getITerms] {
                if {[$iterm isInputSignal]} {
                    set load [$iterm getInst]
                    set load_kept [$load isDoNotTouch]
                    $load setDoNotTouch 0
                    $iterm disconnect
                    $iterm connect $net
                    $load setDoNotTouch $load_kept
                }
            }
            [$cell findITerm A] connect $branch
            [gate_roots::output $cell] connect $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            if {$region eq "AON"} {
                $aon addInst $cell
            }
            connect_new_cell $cell $region
            incr moved
        }
        puts "Clock gates: [join $masters {, }] moved below [$gate getName]"
        incr gates
    }
    return [list $gates $moved]
}
