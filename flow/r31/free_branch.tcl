# ------------------------------------------------------------------
# free_branch.tcl  Always-clocked branch balanced with the gated tree
# ------------------------------------------------------------------

# The stream stop flops and the first and last flops of chain 15 are
# registers on port paths, like the SW stream registers, and sign-off
# holds every port register within 0.3 ns of the mean arrival of its
# clock at each corner. The branch below the two free gates is short,
# so it is brought to the mean of dsp_clk by delay cells at its root,
# right below the second free gate, where they cost the least clock
# power.
#
# Balanced on estimated wires, the branch came out 0.28 ns later
# against the mean at the slow corner once the layout was routed and
# extracted, because the gated tree's long wires read slower on
# estimates, while the branch's delay cells keep their delay. So the
# branch is balanced twice: by inserting cells after the tree is
# built, on estimates, and by resizing them before the post-route
# repair, on extraction.
#
# Every cell in reach slows down about 2.3 times from the fast corner
# to the slow one, while the gated tree's mean, with its long wires,
# slows down about 2.0 times, so the two corners cannot both reach
# the mean. The insertion after the tree stops within about 0.15 ns
# at both. A single change of size on the routed layout moved both
# corners by up to 0.29 ns and 0.13 ns, and release 3.0's routed
# balance started at +0.186 ns, near the limit of 0.20, and ended at
# -0.106 ns. Both balances therefore end by weighing every pair of
# size changes as well as every single one, down to FREE_BRANCH_AIM.

source flow/connect_supplies.tcl

namespace eval free_branch {
    # Scene of each corner in the session
    variable scenes [dict create slow slow fast fast]
    variable repeaters {^sg13g2_(buf|inv|dlygate)}
    # Longest delay first. A buffer drives the branch's old loads, so
    # that a delay cell never drives more than one pin.
    variable steps {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
    variable count 0
}

# Clock arrival at a register pin, midway between early and late. A
# register behind a gate whose enable is tied low has none.
proc free_branch::arrival {pin clock corner} {
    set scene [dict get $free_branch::scenes $corner]
    with_output_to_variable report {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $report -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Clock pins of the edge-triggered registers of a clock, macros and
# clock gates aside, as sign-off counts them for the mean
proc free_branch::register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# Names of the flops below a net, through repeaters and clock gates
proc free_branch::flops_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found [$inst getName]
                } elseif {[regexp $free_branch::repeaters $master] || [string match sg13g2_slgcp* $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc free_branch::clock_pin {name} {
    return [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
}

# Sum and count of the arrivals of a list of pins at each corner,
# clocked pins only
proc free_branch::sums {pins clock} {
    set sums [dict create]
    foreach corner [dict keys $free_branch::scenes] {
        set sum   0.0
        set count 0
        foreach pin $pins {
            set time [arrival $pin $clock $corner]
            if {$time ne ""} {
                set sum [expr {$sum + $time}]
                incr count
            }
        }
        if {$count == 0} {
            error "free_branch: no $clock arrival at any of [llength $pins] registers"
        }
        dict set sums $corner [list $sum $count]
    }
    return $sums
}

# ==================================================================
# Balance
# ==================================================================

# Offset of the branch's mean from the mean of all registers, at each
# corner. The other registers' sums are given, since they do not move.
proc free_branch::offset {branch_names other_sums} {
    set branch_sums [free_branch::sums [lmap name $branch_names {free_branch::clock_pin $name}] dsp_clk]
    set offset [dict create]
    foreach corner [dict keys $free_branch::scenes] {
        lassign [dict get $branch_sums $corner] branch_sum branch_count
        lassign [dict get $other_sums $corner] other_sum other_count
        set mean [expr {($branch_sum + $other_sum) / ($branch_count + $other_count)}]
        dict set offset $corner [expr {$branch_sum / $branch_count - $mean}]
    }
    return $offset
}

# Names of the branch's flops, and the sums of all other registers
proc free_branch::measure_base {gate} {
    set branch [free_branch::flops_below [[$gate findITerm GCLK] getNet]]
    if {[llength $branch] == 0} {
        error "free_branch: no flop below [$gate getName]"
    }
    set in_branch [dict create]
    foreach name $branch {
        dict set in_branch [get_full_name [free_branch::clock_pin $name]] 1
    }
    set other_pins {}
    foreach pin [free_branch::register_pins dsp_clk] {
        if {![dict exists $in_branch [get_full_name $pin]]} {
            lappend other_pins $pin
        }
    }
    return [list $branch [free_branch::sums $other_pins dsp_clk]]
}

proc free_branch::worst {offset} {
    return [expr {max(abs([dict get $offset slow]), abs([dict get $offset fast]))}]
}

# Moves the input pins of one net to another. The spare groups' gates
# are under dont_touch, which a move must lift for a moment.
proc free_branch::move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $to
        $inst setDoNotTouch $kept
    }
}

# One cell right below the gate, driving all that the gate drove
proc free_branch::insert {gate master} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [$gate getBBox]
    set loads [[$gate findITerm GCLK] getNet]
    set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $master] free_delay_[incr ::free_branch::count]]
    set net   [odb::dbNet_create $block free_delay_${::free_branch::count}_net]
    $net setSigType CLOCK
    free_branch::move_loads $loads $net
    [$cell findITerm A] connect $loads
    [$cell findITerm X] connect $net
    $cell setLocation [$box xMax] [$box yMin]
    $cell setPlacementStatus PLACED
    [$block findGroup AON] addInst $cell
    connect_new_cell $cell AON
    return $cell
}

# The tree builder balances the branch with repeaters above the free
# gate, which then no longer sits at the dsp_clk entry beside the
# root gate. Repeaters that serve the free gate alone are taken out,
# and the balance below the gate replaces them. Returns their count.
proc free_branch::lift {gate} {
    set chain {}
    set inversions 0
    set net [[$gate findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set driver [$net getFirstOutput]
        if {[llength $loads] != 1 || $driver eq "NULL"
            || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName] -> kind]} {
            break
        }
        lappend chain [$driver getInst]
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
        return 0
    }
    if {$inversions % 2} {
        error "free_branch: the repeaters above [$gate getName] invert the clock"
    }
    $gate setDoNotTouch 0
    [$gate findITerm CLK] disconnect
    foreach cell $chain {
        set output [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    [$gate findITerm CLK] connect $net
    $gate setDoNotTouch 1
    return [llength $chain]
}

# Sign-off wants a buffer between each switching port and its logic,
# and with the repeaters above the free gate gone, both gates hang on
# the dsp_clk port. One buffer beside them drives both, so that each
# gate still takes the same edge as the other. Returns the buffer, or
# nothing where the port drives repeaters alone.
proc free_branch::entry_buffer {gate} {
    set block [ord::get_db_block]
    set port  [[$block findBTerm dsp_clk] getNet]
    set loads [lmap iterm [$port getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set bare  [lmap iterm $loads {
        expr {[regexp $free_branch::repeaters [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]
    if {[llength $bare] == 0} {
        return ""
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] dsp_clk_entry]
    set net    [odb::dbNet_create $block dsp_clk_entry_net]
    $net setSigType CLOCK
    free_branch::move_loads $port $net
    [$buffer findITerm A] connect $port
    [$buffer findITerm X] connect $net
    set box [$gate getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$block findGroup AON] addInst $buffer
    connect_new_cell $buffer AON
    $buffer setDoNotTouch 1
    return $buffer
}

# The last cell taken out again, its loads back on the gate
proc free_branch::remove {gate cell} {
    set above [[$gate findITerm GCLK] getNet]
    set below [[$cell findITerm X] getNet]
    $cell setDoNotTouch 0
    [$cell findITerm A] disconnect
    free_branch::move_loads $below $above
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $below
}

proc balance_free_branch {} {
    set first [root_gate u_aon.u_free_gate]
    set gate  [root_gate u_aon.u_free_gate_2]
    estimate_parasitics -placement
    lassign [free_branch::measure_base $gate] branch other_sums
    set tolerance $::env(FREE_BRANCH_TOLERANCE)

    set offset [free_branch::offset $branch $other_sums]
    puts [format "Free branch: %d flops, %+.3f ns slow and %+.3f ns fast from the mean of dsp_clk" \
              [llength $branch] [dict get $offset slow] [dict get $offset fast]]

    # Repeaters between the two free gates go as well as those above
    # the first, so that both gates stay side by side at the entry.
    set lifted [expr {[free_branch::lift $gate] + [free_branch::lift $first]}]
    if {[free_branch::entry_buffer $first] ne ""} {
        puts "Free branch: one buffer between the dsp_clk port and both root gates"
    }
    estimate_parasitics -placement
    set offset [free_branch::offset $branch $other_sums]
    puts [format "Free branch: %d repeaters above the free gate taken out, now %+.3f ns slow and %+.3f ns fast" \
              $lifted [dict get $offset slow] [dict get $offset fast]]

    # Each step takes the delay that brings the corner farthest from
    # the mean nearest to it. Cells slow down more at the slow corner
    # than the tree's wires do, so the two corners cannot both reach
    # the mean, and the longest delay that helps can overshoot at the
    # slow corner. The first cell is a buffer, which drives the
    # branch's old loads.
    set added {}
    while {[llength $added] < 24 && [free_branch::worst $offset] > $tolerance
           && min([dict get $offset slow], [dict get $offset fast]) < 0} {
        set masters [expr {[llength $added] == 0 ? {sg13g2_buf_4} : $free_branch::steps}]
        set best {}
        foreach master $masters {
            set cell [free_branch::insert $gate $master]
            estimate_parasitics -placement
            set trial [free_branch::offset $branch $other_sums]
            free_branch::remove $gate $cell
            if {[free_branch::worst $trial] < [free_branch::worst $offset]
                && ($best eq {} || [free_branch::worst $trial] < [free_branch::worst [lindex $best 1]])} {
                set best [list $master $trial]
            }
        }
        if {$best eq {}} {
            break
        }
        lassign $best master offset
        set kept [free_branch::insert $gate $master]
        $kept setDoNotTouch 1
        [[$kept findITerm X] getNet] setDoNotTouch 1
        lappend added "[$kept getName] ($master)"
    }
    estimate_parasitics -placement
    puts [format "Free branch: %d cells added (%s), now %+.3f ns slow and %+.3f ns fast from the mean" \
              [llength $added] [join $added {, }] [dict get $offset slow] [dict get $offset fast]]
    lassign [free_branch::size_search $gate $branch $other_sums $offset $::env(FREE_BRANCH_AIM)] \
        offset changes
    puts [format "Free branch: %d sizes changed (%s), now %+.3f ns slow and %+.3f ns fast" \
              [llength $changes] [join $changes {, }] [dict get $offset slow] [dict get $offset fast]]
    foreach corner [dict keys $free_branch::scenes] {
        if {abs([dict get $offset $corner]) > $::env(FREE_BRANCH_LIMIT)} {
            error "balance_free_branch: the always-clocked branch stays [format %+.3f [dict get $offset $corner]] ns\
                   from the mean at the $corner corner"
        }
    }
}

# ==================================================================
# Balance on the routed layout
# ==================================================================

# Delay cells of the branch, from the free gate down, that drive the
# next of them. The last one drives the branch's old loads and keeps
# its size.
proc free_branch::delay_cells {gate} {
    set cells {}
    set net [[$gate findITerm GCLK] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![string match free_delay_* [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        set cell [[lindex $loads 0] getInst]
        set net  [[$cell findITerm X] getNet]
        lappend cells $cell
    }
    return [lrange $cells 0 end-1]
}

proc free_branch::resize {cell master} {
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $master]
    $cell setDoNotTouch $kept
}

# Each round takes the change of one or two cells' sizes that brings
# the corner farthest from the mean nearest to it. Sizes change in
# place, so the extracted wires still hold, and the repair that
# follows legalizes and routes the cells that changed.
proc free_branch::size_trials {cells} {
    set trials {}
    foreach cell $cells {
        foreach master $free_branch::steps {
            if {$master ne [[$cell getMaster] getName]} {
                lappend trials [list [list $cell $master]]
            }
        }
    }
    set singles $trials
    foreach first $singles {
        foreach second $singles {
            set cell_a [lindex $first 0 0]
            set cell_b [lindex $second 0 0]
            if {[$cell_a getId] < [$cell_b getId]} {
                lappend trials [concat $first $second]
            }
        }
    }
    return $trials
}

proc free_branch::apply {changes} {
    set undo {}
    foreach change $changes {
        lassign $change cell master
        lappend undo [list $cell [[$cell getMaster] getName]]
        free_branch::resize $cell $master
    }
    return $undo
}

# Rounds of size changes from a given offset; returns the offset
# reached and the changes made
proc free_branch::size_search {gate branch other_sums offset tolerance} {
    set changes {}
    for {set round 1} {$round <= 4 && [free_branch::worst $offset] > $tolerance} {incr round} {
        set best {}
        foreach trial [free_branch::size_trials [free_branch::delay_cells $gate]] {
            set undo [free_branch::apply $trial]
            set result [free_branch::offset $branch $other_sums]
            if {$best eq {} || [free_branch::worst $result] < [lindex $best 0]} {
                set best [list [free_branch::worst $result] $trial $result]
            }
            free_branch::apply $undo
        }
        if {$best eq {} || [lindex $best 0] >= [free_branch::worst $offset]} {
            break
        }
        lassign $best - trial offset
        foreach change $trial {
            lassign $change cell master
            lappend changes "[$cell getName] [[$cell getMaster] getName] to $master"
        }
        free_branch::apply $trial
    }
    return [list $offset $changes]
}

proc balance_free_branch_routed {} {
    set gate [root_gate u_aon.u_free_gate_2]
    lassign [free_branch::measure_base $gate] branch other_sums
    set offset [free_branch::offset $branch $other_sums]
    puts [format "Free branch, routed: %+.3f ns slow and %+.3f ns fast from the mean of dsp_clk" \
              [dict get $offset slow] [dict get $offset fast]]

    lassign [free_branch::size_search $gate $branch $other_sums $offset $::env(FREE_BRANCH_AIM)] \
        offset changes
    puts [format "Free branch, routed: %d sizes changed (%s), now %+.3f ns slow and %+.3f ns fast" \
              [llength $changes] [join $changes {, }] [dict get $offset slow] [dict get $offset fast]]
    foreach corner [dict keys $free_branch::scenes] {
        if {abs([dict get $offset $corner]) > $::env(FREE_BRANCH_LIMIT)} {
            error "balance_free_branch_routed: the always-clocked branch stays\
                   [format %+.3f [dict get $offset $corner]] ns from the mean at the $corner corner"
        }
    }
}

# ==================================================================
# Port register spread
# ==================================================================

# Registers on port paths of one clock, and the farthest of them from
# the clock's mean at each corner
proc report_port_spread {clock} {
    set data_inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni {dsp_clk hclk dsp_rst_n hresetn pwr_good scan_en test_mode}} {
            lappend data_inputs $port
        }
    }
    set port_cells [dict create]
    foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
        dict set port_cells [get_full_name $cell] 1
    }
    set all_pins  [free_branch::register_pins $clock]
    set port_pins {}
    foreach pin $all_pins {
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_pins $pin
        }
    }
    set sums [free_branch::sums $all_pins $clock]
    foreach corner [dict keys $free_branch::scenes] {
        set mean [expr {[lindex [dict get $sums $corner] 0] / [lindex [dict get $sums $corner] 1]}]
        set low  {Inf ""}
        set high {-Inf ""}
        foreach pin $port_pins {
            set time [free_branch::arrival $pin $clock $corner]
            if {$time eq ""} {
                continue
            }
            if {$time < [lindex $low 0]} {
                set low [list $time [get_full_name $pin]]
            }
            if {$time > [lindex $high 0]} {
                set high [list $time [get_full_name $pin]]
            }
        }
        puts [format "Port registers %-7s %-4s: %4d of %5d, mean %.3f ns, earliest %+.3f (%s), latest %+.3f (%s)" \
                  $clock $corner [llength $port_pins] [llength $all_pins] $mean \
                  [expr {[lindex $low 0] - $mean}] [lindex $low 1] [expr {[lindex $high 0] - $mean}] [lindex $high 1]]
    }
}

# ==================================================================
# Gates at the root of their branches
# ==================================================================

# A repeater above a gate that drives nothing but that gate toggles
# while the gate is closed. Each gate's count of such repeaters is
# reported, and none should have any beyond the one that the tree
# places when the gate lies far from its parent's leaves.
proc report_gate_roots {} {
    set counts [dict create]
    set worst  {0 ""}
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
            continue
        }
        set above 0
        set net [[$gate findITerm CLK] getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set driver [$net getFirstOutput]
            if {[llength $loads] != 1 || $driver eq "NULL"
                || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            incr above
            set net [[[$driver getInst] findITerm A] getNet]
        }
        dict incr counts $above
        if {$above > [lindex $worst 0]} {
            set worst [list $above [$gate getName]]
        }
    }
    set summary [lmap above [lsort -integer [dict keys $counts]] {
        format "%d gates with %d" [dict get $counts $above] $above
    }]
    puts "Clock gates and the repeaters above them that serve them alone: [join $summary {, }]"
    if {[lindex $worst 0] > 0} {
        puts "Clock gates: most such repeaters, [lindex $worst 0], above [lindex $worst 1]"
    }
}
