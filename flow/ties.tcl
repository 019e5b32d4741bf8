# ------------------------------------------------------------------
# ties.tcl  Tie cells shared by nearby loads
# ------------------------------------------------------------------

source flow/clusters.tcl
source flow/connect_supplies.tcl

# Every flop of the kit has RESET_B, so each flop without a reset
# holds it high through a tie. One tie serves up to eight loads of
# its own region, placed among them. A tie that drives a port is
# left as it is. Each macro's tied pins get ties of their own, since
# the clock tree step finds the registers beside a macro through the
# nets at its pins, and a shared tie would join their resets to it.
set tie_loads 8

set block [ord::get_db_block]
set aon   [$block findGroup AON]

foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set master [[ord::get_db] findMaster $master_name]
    set loads  [dict create AON {} SW {}]
    set old    {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
                if {[$load isBlock]} {
                    set key [$load getName]
                } else {
                    set key [expr {[$load getGroup] eq $aon ? "AON" : "SW"}]
                }
                dict lappend loads $key [concat [pin_location $iterm] [list $iterm]]
            }
        }
        lappend old $inst $net
    }

    foreach {inst net} $old {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    set count 0
    set total 0
    dict for {key items} $loads {
        if {[llength $items] == 0} {
            continue
        }
        set region [expr {$key eq "AON" ? "AON" : "SW"}]
        incr total [llength $items]
        # A net named like a cell is left unannotated when a SPEF is
        # read back, so the net takes a suffix.
        foreach cluster [location_clusters $items $tie_loads] {
            set name [string tolower "tie_[string range $port 2 end]_$count"]
            set tie  [odb::dbInst_create $block $master $name]
            set net  [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $port] connect $net
            foreach item $cluster {
                [lindex $item 2] connect $net
            }
            $tie setLocation {*}[cluster_center $cluster]
            $tie setPlacementStatus PLACED
            $net setDoNotTouch 1
            if {$region eq "AON"} {
                $aon addInst $tie
            }
            connect_new_cell $tie $region
            incr count
        }
    }
    puts [format "Ties: %d %s cells for %d loads" $count $master_name $total]
}
