# ------------------------------------------------------------------
# spare_check.tcl  Spares, their clock gates and switch ties
# ------------------------------------------------------------------

# Run by the layout tool with ODB_FILE, REPORT_FILE and SPARE_REACH
# (the placement rule's distance, in um) set. Every finding is
# written to the report, and any fault ends the run with an error.
read_db $::env(ODB_FILE)
source flow/r30/spares.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set strip  [lindex [[$block findRegion AON] getBoundaries] 0]
set faults {}
set lines  {}

proc fault {text} {
    lappend ::faults $text
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# Source of a net through buffers, inverters, delay cells and clock
# gates: a port name or INSTANCE/PIN, with the count of inversions
# and the clock gates passed, nearest first
proc net_root {net} {
    set inversions 0
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $inversions $gates]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list undriven $inversions $gates]
        }
        set inst   [$driver getInst]
        set master [master_of $inst]
        if {[regexp {^sg13g2_(buf|dlygate|inv)[_0-9]} $master -> kind]} {
            if {$kind eq "inv"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions $gates]
        }
        if {$net eq "NULL"} {
            return [list undriven $inversions $gates]
        }
    }
    return [list "too deep" $inversions $gates]
}

# Source of a pin's net and whether it arrives inverted
proc pin_root {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return [list open 0]
    }
    lassign [net_root [$iterm getNet]] root inversions
    return [list $root [expr {$inversions % 2}]]
}

# Clock gates between a clock pin and its port, nearest first
proc pin_gates {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    return [lindex [net_root [$iterm getNet]] 2]
}

# Scope of the spare that a cell belongs to
proc owner_of {name} {
    if {[regexp {^(.*\.g_(?:dsp_)?spare\\?\[\d+\\?\]\.u_spare)\.} $name -> owner]} {
        return $owner
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc in_strip {inst} {
    lassign [center $inst] x y
    return [expr {$y >= [$::strip yMin] && $y <= [$::strip yMax]}]
}

# ==================================================================
# Reference roots of the ordinary flops
# ==================================================================

# For each domain and clock, the reset root that most of its flops
# share, and the clamp enable of the AON clamps
set reset_roots [dict create]
set clamp_roots [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $spares::cluster_pattern $name] || [regexp $spares::group_pattern $name]} {
        continue
    }
    if {[string match sg13g2_sdf* [master_of $inst]]} {
        set domain [expr {[string match u_aon.* $name] ? "AON" : "SW"}]
        set clock [lindex [pin_root $inst CLK] 0]
        dict incr reset_roots [list $domain $clock [pin_root $inst RESET_B]]
    } elseif {[regexp {^u_aon\.u_clamp_.*\.u_and$} $name]} {
        dict incr clamp_roots [lindex [pin_root $inst B] 0]
    }
}
set usual_reset [dict create]
dict for {key count} $reset_roots {
    lassign $key domain clock root
    set best [list $domain $clock]
    if {![dict exists $usual_reset $best] || $count > [lindex [dict get $usual_reset $best] 1]} {
        dict set usual_reset $best [list $root $count]
    }
}
set clamp_roots [dict keys $clamp_roots]

# The stream stop's flops hold two resets, the stop request and its
# synchronized release, so AON spares on dsp_clk may take either
# reset that two or more of those flops share.
set aon_dsp_resets {}
dict for {key count} $reset_roots {
    lassign $key domain clock root
    if {$domain eq "AON" && $clock eq "dsp_clk" && $count >= 2 && ![string match tie_* [lindex $root 0]]} {
        lappend aon_dsp_resets $root
    }
}

set root_gate_name [[root_gate u_aon.u_root_gate] getName]
set free_gate_names [list [[root_gate u_aon.u_free_gate_2] getName] [[root_gate u_aon.u_free_gate] getName]]
set free_box [[root_gate u_aon.u_free_gate_2] getBBox]
set group_lines {}

# ==================================================================
# Clusters and dsp_clk groups
# ==================================================================

# Each spare unit, as {kind key members}: sw and aon for the grid
# clusters, dsp for the AON groups on the always-clocked branch
set units {}
dict for {key members} [spare_clusters] {
    lappend units [list [string tolower [lindex $key 0]] $key $members]
}
dict for {index members} [dsp_spare_groups] {
    lappend units [list dsp [list DSP $index] $members]
}

# Clock source and gates, nearest first, of a unit's flops and of its
# own gate, by kind
set flop_clock [dict create sw dsp_clk aon hclk dsp dsp_clk]
set gate_above [dict create sw [list $root_gate_name] aon {} dsp $free_gate_names]

set centers [dict create AON {} SW {}]
set counts  [dict create]
set gated   [dict create sw 0 aon 0 dsp 0]
foreach unit [lsort -dictionary -index 1 $units] {
    lassign $unit kind key members
    set domain [expr {$kind eq "sw" ? "SW" : "AON"}]
    set supply [expr {$domain eq "AON" ? "VDD_AON" : "VDD_SW"}]
    set label  [expr {$kind eq "dsp" ? "dsp_clk group [lindex $key 1]" : "$domain cluster [lindex $key 1]"}]

    # The unit's own clock gate and the tie that holds its enable
    set gate ""
    foreach inst $members {
        if {[string match sg13g2_slgcp* [master_of $inst]]} {
            if {$gate ne ""} {
                fault "$label has more than one clock gate"
            }
            set gate $inst
        }
    }
    if {$gate eq ""} {
        fault "$label has no clock gate"
        continue
    }
    set clock [pin_root $gate CLK]
    if {[lindex $clock 0] ne [dict get $flop_clock $kind] || [lindex $clock 1] != 0
        || [pin_gates $gate CLK] ne [dict get $gate_above $kind]} {
        fault "[$gate getName]: clocked from [lindex $clock 0] through {[pin_gates $gate CLK]}"
    }
    if {[lindex [pin_root $gate SCE] 0] ne "scan_en"} {
        fault "[$gate getName]: test enable from [lindex [pin_root $gate SCE] 0]"
    }
    set enable [[$gate findITerm GATE] getNet]
    set tie    [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
    if {$tie eq "NULL" || [lsearch -exact $members [$tie getInst]] < 0
        || ![string match sg13g2_tie* [master_of [$tie getInst]]]} {
        fault "[$gate getName]: enable not on a tie of its own unit"
    } elseif {![$enable isDoNotTouch]} {
        fault "[$gate getName]: enable net [$enable getName] is not under dont_touch"
    }

    set xs {}
    set ys {}
    foreach inst $members {
        set name   [$inst getName]
        set master [master_of $inst]
        dict incr counts [list [expr {$kind eq "dsp" ? "DSP" : $domain}] $master]
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y

        # Placement, protection, region and supply
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fault "$name is [$inst getPlacementStatus], not fixed"
        }
        if {![$inst isDoNotTouch]} {
            fault "$name is not under dont_touch"
        }
        if {[in_strip $inst] != ($domain eq "AON")} {
            fault "$name lies outside its domain's region"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply)} {
                fault "$name is not supplied from $supply"
            }
        }

        # Flops: tied data, clock from its port through the unit's gate
        # and the gates above it, a leaf of the tree, the usual reset of
        # its domain and clock, and scan enable
        if {[string match sg13g2_sdf* $master]} {
            set clock [pin_root $inst CLK]
            set leaf  [[[$inst findITerm CLK] getNet] getFirstOutput]
            set gates [pin_gates $inst CLK]
            if {[lindex $clock 0] ne [dict get $flop_clock $kind] || [lindex $clock 1] != 0
                || $gates ne [concat [list [$gate getName]] [dict get $gate_above $kind]]} {
                fault "$name: clocked from [lindex $clock 0] through {$gates}"
            } else {
                dict incr gated $kind
            }
            if {$leaf eq "NULL" || ![regexp {^sg13g2_(buf|inv)_|^sg13g2_slgcp} [master_of [$leaf getInst]]]} {
                fault "$name: clock pin not on a leaf of the tree"
            }
            set reset [pin_root $inst RESET_B]
            if {$kind eq "dsp"} {
                if {$reset ni $aon_dsp_resets} {
                    fault "$name: reset from [lindex $reset 0], not a reset of the stream stop's flops"
                }
            } else {
                set usual [dict get $usual_reset [list $domain [lindex $clock 0]]]
                if {$reset ne [lindex $usual 0]} {
                    fault "$name: reset from [lindex $reset 0], its domain's flops from [lindex $usual 0 0]"
                }
            }
            if {[lindex [pin_root $inst SCE] 0] ne "scan_en"} {
                fault "$name: scan enable from [lindex [pin_root $inst SCE] 0]"
            }
            set data [[$inst findITerm D] getNet]
            set tie  [expr {$data eq "NULL" ? "NULL" : [$data getFirstOutput]}]
            if {$tie eq "NULL" || ![string match sg13g2_tie* [master_of [$tie getInst]]]} {
                fault "$name: data pin not tied"
            }
            continue
        }
        if {$inst eq $gate || [string match sg13g2_tie* $master]} {
            continue
        }

        # Taps: the net that each one branches
        if {[regexp {u_tap_(rst|scan_en|open)} $name -> tap]} {
            set root [pin_root $inst A]
            switch $tap {
                scan_en { set ok [expr {[lindex $root 0] eq "scan_en"}] }
                open    { set ok [expr {[lindex $root 0] in $clamp_roots}] }
                rst {
                    set ok [expr {$domain eq "AON" && $root in $aon_dsp_resets}]
                    dict for {scope usual} $usual_reset {
                        if {[lindex $scope 0] eq $domain && $root eq [lindex $usual 0]} {
                            set ok 1
                        }
                    }
                }
            }
            if {!$ok} {
                fault "$name: taps [lindex $root 0]"
            }
            continue
        }

        # Gates: every input on a tie cell
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [master_of [$driver getInst]]]} {
                fault "$name/[[$iterm getMTerm] getName] is not tied"
            }
        }
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$kind ne "dsp"} {
        dict lappend centers $domain [list $x $y]
        continue
    }

    # A dsp_clk group stands in the strip under the spine, beside the
    # free gate
    set apart [expr {double(abs($x - ([$free_box xMin] + [$free_box xMax]) / 2)
                            + abs($y - ([$free_box yMin] + [$free_box yMax]) / 2)) / $dbu}]
    lappend group_lines [format "  %-18s centre (%7.1f, %6.1f) um, %5.1f um from the free gate" $label \
                             [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $apart]
    if {$apart > $::env(GROUP_REACH)} {
        fault "$label lies $apart um from the free gate, over $::env(GROUP_REACH) um"
    }
}

# ==================================================================
# Scan chains through the spares
# ==================================================================

# Forward from a flop's Q, through buffers, inverters and clamps, to
# the next scan input or a scan output port, branch by branch. The
# functional outputs that a Q also reaches are passed over.
proc next_in_chain {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop $load]
                }
                if {[regexp {^sg13g2_(buf_|inv_|dlygate|and2_)} [master_of $load]]} {
                    foreach pin [$load getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                            lappend next [$pin getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [list lost ""]
}

set chained [dict create SW 0 AON 0]
foreach inst [spare_cells] {
    if {![string match sg13g2_sdf* [master_of $inst]]} {
        continue
    }
    set domain [expr {[string match u_aon.* [$inst getName]] ? "AON" : "SW"}]
    set clock  [lindex [pin_root $inst CLK] 0]
    set hops 0
    set current $inst
    while {1} {
        lassign [next_in_chain $current] kind target
        if {$kind ne "flop"} {
            break
        }
        set target_domain [expr {[string match u_aon.* [$target getName]] ? "AON" : "SW"}]
        if {$target_domain ne $domain || [lindex [pin_root $target CLK] 0] ne $clock} {
            fault "[$inst getName]: its chain reaches [$target getName] of $target_domain on [lindex [pin_root $target CLK] 0]"
            break
        }
        set current $target
        incr hops
        if {$hops > 10000} {
            set kind loop
            break
        }
    }
    if {$kind ne "port" || ![string match scan_out* $target]} {
        fault "[$inst getName]: its chain ends in $kind $target"
    } else {
        dict incr chained $domain
    }
    set scan_in [lindex [pin_root $inst SCD] 0]
    if {$scan_in eq "undriven" || $scan_in eq "open"} {
        fault "[$inst getName]: scan input $scan_in"
    }
}

# ==================================================================
# Reach of the clusters
# ==================================================================

# Manhattan distance from every other standard cell to the nearest
# cluster of its region's domain
set reach [dict create AON {0 ""} SW {0 ""}]
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"
        || [regexp $spares::cluster_pattern [$inst getName]] || [regexp $spares::group_pattern [$inst getName]]} {
        continue
    }
    set domain [expr {[in_strip $inst] ? "AON" : "SW"}]
    lassign [center $inst] x y
    set nearest Inf
    foreach point [dict get $centers $domain] {
        set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    if {$nearest > [lindex [dict get $reach $domain] 0]} {
        dict set reach $domain [list $nearest [$inst getName]]
    }
}
dict for {domain farthest} $reach {
    if {[lindex $farthest 0] > $::env(SPARE_REACH) * $dbu} {
        fault "[lindex $farthest 1] lies [expr {double([lindex $farthest 0]) / $dbu}] um from the nearest $domain cluster"
    }
}

# ==================================================================
# Switch ties
# ==================================================================

# One tie of each pair drives one reader, and both stand fixed under
# dont_touch. A spare gate's enable is low in the base, so its low tie
# drives the gate of its own unit.
set tie_lines {}
dict for {label pair} [switch_ties] {
    set drivers 0
    set reader  "NULL"
    set driving ""
    foreach kind {hi lo} {
        set inst [dict get $pair $kind]
        if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
            fault "[$inst getName] is not fixed under dont_touch"
        }
        set net [[tie_output $inst] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set reader  [$iterm getInst]
                set driving $kind
                incr drivers
            }
        }
        if {[llength [$net getITerms]] > 1 && ![$net isDoNotTouch]} {
            fault "$label: net [$net getName] is not under dont_touch"
        }
    }
    if {$drivers != 1 || $reader eq "NULL"} {
        fault "$label: $drivers loads on its ties"
        continue
    }
    if {![string match "bit *" $label]
        && ($driving ne "lo" || [owner_of [$reader getName]] ne [owner_of [[dict get $pair lo] getName]]
            || ![string match sg13g2_slgcp* [master_of $reader]])} {
        fault "$label: its $driving tie drives [$reader getName]"
    }
    lassign [center $reader] rx ry
    set far 0
    foreach kind {hi lo} {
        lassign [center [dict get $pair $kind]] x y
        set far [expr {max($far, abs($x - $rx) + abs($y - $ry))}]
    }
    lappend tie_lines [format "  %-26s %-2s  reader %-48s farthest tie %5.1f um" $label $driving \
                           [$reader getName] [expr {double($far) / $dbu}]]
}

# ==================================================================
# Report
# ==================================================================

set channel [open $::env(REPORT_FILE) w]
puts $channel "Spare check of [file tail $::env(ODB_FILE)]"
puts $channel ""
foreach domain {SW AON} {
    puts $channel [format "%-4s clusters %3d, spare flops on a chain of their clock to a scan output %4d" \
                       $domain [llength [dict get $centers $domain]] [dict get $chained $domain]]
}
puts $channel ""
puts $channel "Spare flops clocked through their own gate and the gates above it:"
foreach {kind text} {sw "SW, own gate and root gate, dsp_clk" aon "AON, own gate, hclk"
                     dsp "AON groups, own gate and free gate, dsp_clk"} {
    puts $channel [format "  %-44s %4d" $text [dict get $gated $kind]]
}
puts $channel ""
puts $channel "dsp_clk spare groups:"
puts $channel [join $group_lines \n]
puts $channel ""
puts $channel "Spare cells by domain and cell (DSP: the AON groups on dsp_clk):"
foreach key [lsort [dict keys $counts]] {
    puts $channel [format "  %-4s %-22s %4d" {*}$key [dict get $counts $key]]
}
puts $channel ""
foreach domain {SW AON} {
    lassign [dict get $reach $domain] distance name
    puts $channel [format "Farthest %-3s cell from a %-3s cluster: %6.1f um of at most %s (%s)" $domain $domain \
                       [expr {double($distance) / $dbu}] $::env(SPARE_REACH) $name]
}
puts $channel ""
puts $channel "Switch ties (pair, driving tie, reader):"
puts $channel [join $tie_lines \n]
puts $channel ""
if {[llength $faults] == 0} {
    puts $channel "SPARE CHECK PASS"
} else {
    puts $channel "SPARE CHECK FAIL: [llength $faults] faults"
    foreach line [lrange $faults 0 49] {
        puts $channel "  $line"
    }
}
close $channel

if {[llength $faults] > 0} {
    error "spare_check: [llength $faults] faults, see $::env(REPORT_FILE)"
}
