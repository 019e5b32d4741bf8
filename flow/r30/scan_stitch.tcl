# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location, the hclk chain from west
# ------------------------------------------------------------------

# Chains 0 to 13 take the SW flops, which all run on dsp_clk. Chain 14
# takes the AON flops on hclk, and chain 15 the AON flops on dsp_clk
# at the clock entry, so that no chain changes clock. Spares are kept
# under dont_touch outside this step.
source flow/r30/spares.tcl
unlock_spares

set block [ord::get_db_block]

# A first placement, since every pin is fixed and the flow skips its own
global_placement -skip_io -density $::env(PLACE_DENSITY)

# ==================================================================
# Flops by domain and clock
# ==================================================================

# Keyed by database instance. The timer's names carry no escapes.
set clock_of [dict create]
set timer_name [dict create]
foreach clock {dsp_clk hclk} {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        dict set clock_of $inst $clock
        dict set timer_name $inst [get_full_name $cell]
    }
}

set sw_flops  {}
set aon_dsp   {}
set aon_hclk  {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $clock_of $inst]} {
        error "scan_stitch: $name has no clock"
    }
    set clock [dict get $clock_of $inst]
    if {[string match u_aon.* $name]} {
        if {$clock eq "dsp_clk"} {
            lappend aon_dsp $inst
        } else {
            lappend aon_hclk $inst
        }
    } elseif {$clock eq "dsp_clk"} {
        lappend sw_flops $inst
    } else {
        error "scan_stitch: SW flop $name runs on $clock"
    }
}

# ==================================================================
# Order by location
# ==================================================================

# The SW flops are cut into compact patches of equal count, each
# patch halved across its longer side until there is one patch a
# chain. Within a chain, each flop is followed by the nearest flop
# not yet taken, from the one nearest the south edge. A sweep across
# the whole die had hops of over a millimetre between the wings.
#
# Chain 14 starts at the strip's west end instead. The AON spare
# clusters spread its flops along the whole strip, and from the
# middle the chain had to double back, with a longest hop of 576 um
# in release 2.0. Swept from the west, its hops stay within the
# clusters' pitch, and the long stretches fall on the scan ports'
# wires, which repair buffers.
proc location_of {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y $inst]
}

proc patches {items parts} {
    if {$parts == 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]

    set first_parts [expr {$parts / 2}]
    set cut [expr {[llength $items] * $first_parts / $parts}]
    return [concat [patches [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                   [patches [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc nearest_order {items {from south}} {
    if {[llength $items] == 0} {
        return {}
    }
    set axis [expr {$from eq "west" ? 0 : 1}]
    set start 0
    for {set k 1} {$k < [llength $items]} {incr k} {
        if {[lindex $items $k $axis] < [lindex $items $start $axis]} {
            set start $k
        }
    }
    set order [list [lindex $items $start]]
    set left  [lreplace $items $start $start]
    while {[llength $left] > 0} {
        lassign [lindex $order end] x y
        set best 0
        set best_distance Inf
        set k 0
        foreach item $left {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
            incr k
        }
        lappend order [lindex $left $best]
        set left [lreplace $left $best $best]
    }
    return [untangle $order]
}

proc hop {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The greedy order leaves a few stragglers for the end, which it then
# reaches by long hops. Reversing a stretch wherever that shortens the
# chain (2-opt, first flop kept) removes them.
proc untangle {order} {
    set count [llength $order]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order [expr {$i + 1}]]
            set ab [hop $a $b]
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set c [lindex $order $j]
                set gain [expr {$ab - [hop $a $c]}]
                if {$j + 1 < $count} {
                    set d [lindex $order [expr {$j + 1}]]
                    set gain [expr {$gain + [hop $c $d] - [hop $b $d]}]
                }
                if {$gain > 0} {
                    set order [concat [lrange $order 0 $i] \
                                      [lreverse [lrange $order [expr {$i + 1}] $j]] \
                                      [lrange $order [expr {$j + 1}] end]]
                    set b  [lindex $order [expr {$i + 1}]]
                    set ab [hop $a $b]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return [lmap item $order {lindex $item 2}]
}

set sw_chains $::env(SCAN_SW_CHAINS)
set chains {}
foreach patch [patches [lmap inst $sw_flops {location_of $inst}] $sw_chains] {
    lappend chains [nearest_order $patch]
}
lappend chains [nearest_order [lmap inst $aon_hclk {location_of $inst}] west]
lappend chains [nearest_order [lmap inst $aon_dsp {location_of $inst}]]

# ==================================================================
# Chain ends
# ==================================================================

# A chain that ends on a synchronizer's first stage would time that
# stage's output to a scan port. Such a flop is one whose data comes
# from the other clock or an asynchronous input, or whose data is
# constant and whose reset comes from an asynchronous input.
set async_ports {dsp_rst_n hresetn pwr_good}

proc first_stage {inst clock_of timer_name async_ports} {
    set clock [dict get $clock_of $inst]
    set cell  [get_cells [dict get $timer_name $inst]]
    set data  [get_fanin -to [get_pins -of_objects $cell -filter "lib_pin_name == D"] -startpoints_only]
    foreach start $data {
        set start_name [get_full_name $start]
        if {[llength [get_ports -quiet $start_name]] > 0} {
            if {$start_name in $async_ports} {
                return 1
            }
            continue
        }
        set source [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $start]]]
        if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
            return 1
        }
    }
    if {[llength $data] == 0} {
        set reset [get_pins -of_objects $cell -filter "lib_pin_name == RESET_B"]
        foreach start [get_fanin -to $reset -startpoints_only] {
            if {[get_full_name $start] in $async_ports} {
                return 1
            }
        }
    }
    return 0
}

# A register beside a macro is kept off both ends, where a scan port
# would time it: its clock is delayed for the macro's sake, which
# the port budgets, counted from the mean arrival, do not allow.
source flow/beside.tcl
set macro_side [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach register [registers_beside $inst] {
            dict set macro_side $register 1
        }
    }
}

# An unfit end is mended by reversing the stretch up to the nearest
# fit flop, which changes only one hop.
proc reverse_range {chain first last} {
    return [concat [lrange $chain 0 [expr {$first - 1}]] \
                   [lreverse [lrange $chain $first $last]] \
                   [lrange $chain [expr {$last + 1}] end]]
}

set ordered {}
foreach chain $chains {
    if {[llength $chain] == 0} {
        error "scan_stitch: an empty chain"
    }
    set head 0
    while {[dict exists $macro_side [lindex $chain $head]]} {
        incr head
        if {$head == [llength $chain]} {
            error "scan_stitch: every flop of a chain lies beside a macro"
        }
    }
    set chain [reverse_range $chain 0 $head]

    set tail [expr {[llength $chain] - 1}]
    while {[dict exists $macro_side [lindex $chain $tail]]
           || [first_stage [lindex $chain $tail] $clock_of $timer_name $async_ports]} {
        incr tail -1
        if {$tail <= 0} {
            error "scan_stitch: no flop of a chain can end it"
        }
    }
    set chain [reverse_range $chain $tail [expr {[llength $chain] - 1}]]
    lappend ordered $chain
}
set chains $ordered

# ==================================================================
# Stitching
# ==================================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan output low, for SW chains through a clamp.
# The tie gives way to the chain's last flop, on the clamp's data pin
# where there is a clamp, and a tie cell left without loads goes.
proc drive_scan_out {name net} {
    set block [ord::get_db_block]
    set target [$block findBTerm $name]
    set driver "NULL"
    foreach iterm [[port_net $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [string match *clamp* [$driver getName]]} {
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set source [[$iterm getNet] getFirstOutput]
            if {$source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
                set target $iterm
            }
        }
        if {$target eq [$block findBTerm $name]} {
            error "scan_stitch: the clamp before $name has no tied data pin"
        }
    }
    set tied [$target getNet]
    $target disconnect
    $target connect $net
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
        odb::dbInst_destroy $tie
    }
}

proc longest_hop {chain} {
    set longest 0
    for {set k 1} {$k < [llength $chain]} {incr k} {
        lassign [[lindex $chain [expr {$k - 1}]] getLocation] x0 y0
        lassign [[lindex $chain $k] getLocation] x1 y1
        set longest [expr {max($longest, abs($x1 - $x0) + abs($y1 - $y0))}]
    }
    return [expr {double($longest) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set k 0
foreach chain $chains {
    set previous [port_net "scan_in\[$k\]"]
    foreach inst $chain {
        set scan_in [$inst findITerm SCD]
        if {[$scan_in getNet] ne "NULL"} {
            $scan_in disconnect
        }
        $scan_in connect $previous
        set previous [output_net $inst Q]
    }
    drive_scan_out "scan_out\[$k\]" $previous
    puts [format "Scan chain %2d: %5d flops from %s, longest hop %.0f um" $k [llength $chain] \
              [[lindex $chain 0] getName] [longest_hop $chain]]
    incr k
}

puts "Scan stitch: [llength $chains] chains, [llength $sw_flops] SW flops, [llength $aon_hclk] AON flops on hclk, [llength $aon_dsp] on dsp_clk"

lock_spares
