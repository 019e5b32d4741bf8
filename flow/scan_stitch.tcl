# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ------------------------------------------------------------------

# Chains 0 to 13 take the SW flops, which all run on dsp_clk. Chain 14
# takes the AON flops on hclk, and chain 15 the few AON flops on
# dsp_clk that stop the streams, so that no chain changes clock.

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

# Bands 40 um high, swept west to east and back, so that each chain
# cut from the sequence covers a compact patch of the die.
proc serpentine {insts} {
    set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

set sw_flops [serpentine $sw_flops]
set aon_dsp  [serpentine $aon_dsp]
set aon_hclk [serpentine $aon_hclk]

set sw_chains $::env(SCAN_SW_CHAINS)
set chains {}
set count [llength $sw_flops]
for {set k 0} {$k < $sw_chains} {incr k} {
    set first [expr {$k * $count / $sw_chains}]
    set last  [expr {($k + 1) * $count / $sw_chains - 1}]
    lappend chains [lrange $sw_flops $first $last]
}
lappend chains $aon_hclk
lappend chains $aon_dsp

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

set ordered {}
foreach chain $chains {
    if {[llength $chain] == 0} {
        error "scan_stitch: an empty chain"
    }
    set tail [expr {[llength $chain] - 1}]
    while {[first_stage [lindex $chain $tail] $clock_of $timer_name $async_ports]} {
        incr tail -1
        if {$tail < 0} {
            error "scan_stitch: every flop of a chain is a synchronizer's first stage"
        }
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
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
    puts [format "Scan chain %2d: %5d flops from %s" $k [llength $chain] [[lindex $chain 0] getName]]
    incr k
}

puts "Scan stitch: [llength $chains] chains, [llength $sw_flops] SW flops, [llength $aon_hclk] AON flops on hclk, [llength $aon_dsp] on dsp_clk"
