# ------------------------------------------------------------------
# spare_check.tcl  Connections and placement of spares and revision ties
# ------------------------------------------------------------------

# Run by the layout tool with ODB_FILE, REPORT_FILE and SPARE_REACH
# (the placement rule's distance, in um) set. Every finding is
# written to the report, and any fault ends the run with an error.
read_db $::env(ODB_FILE)
source flow/r20/spares.tcl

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
proc net_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $inversions]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list undriven $inversions]
        }
        set inst   [$driver getInst]
        set master [master_of $inst]
        if {[regexp {^sg13g2_(buf|dlygate|inv)[_0-9]} $master -> kind]} {
            if {$kind eq "inv"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
        }
        if {$net eq "NULL"} {
            return [list undriven $inversions]
        }
    }
    return [list "too deep" $inversions]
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
    if {[regexp $spares::cluster_pattern $name]} {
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

# ==================================================================
# Clusters
# ==================================================================

set clusters [spare_clusters]
set centers  [dict create AON {} SW {}]
set counts   [dict create]
foreach key [lsort -dictionary [dict keys $clusters]] {
    lassign $key domain index
    set members [dict get $clusters $key]
    set supply  [expr {$domain eq "AON" ? "VDD_AON" : "VDD_SW"}]
    set xs {}
    set ys {}
    foreach inst $members {
        set name   [$inst getName]
        set master [master_of $inst]
        dict incr counts [list $domain $master]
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

        # Flops: tied data, clock from its domain's port through the
        # tree, the usual reset of that clock, and scan enable
        if {[string match sg13g2_sdf* $master]} {
            set clock [pin_root $inst CLK]
            set leaf  [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {[lindex $clock 0] ni {dsp_clk hclk} || [lindex $clock 1] != 0} {
                fault "$name: clock from [lindex $clock 0]"
            } elseif {$leaf eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [master_of [$leaf getInst]]]} {
                fault "$name: clock pin not on a buffered leaf of the tree"
            }
            if {$domain eq "SW" && [lindex $clock 0] ne "dsp_clk"} {
                fault "$name: SW spare on [lindex $clock 0]"
            }
            set usual [dict get $usual_reset [list $domain [lindex $clock 0]]]
            if {[pin_root $inst RESET_B] ne [lindex $usual 0]} {
                fault "$name: reset from [lindex [pin_root $inst RESET_B] 0], its domain's flops from [lindex $usual 0 0]"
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

        # Taps: the net that each one branches
        if {[regexp {u_tap_(rst|scan_en|open)} $name -> kind]} {
            set root [pin_root $inst A]
            switch $kind {
                scan_en { set ok [expr {[lindex $root 0] eq "scan_en"}] }
                open    { set ok [expr {[lindex $root 0] in $clamp_roots}] }
                rst {
                    set ok 0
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
    dict lappend centers $domain [list $x $y]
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
        || [regexp $spares::cluster_pattern [$inst getName]]} {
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
# Revision ties
# ==================================================================

set tie_lines {}
dict for {bit pair} [revision_ties] {
    set drivers 0
    set reader "NULL"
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
                set reader [$iterm getInst]
                incr drivers
            }
        }
        if {[llength [$net getITerms]] > 1 && ![$net isDoNotTouch]} {
            fault "bit $bit net [$net getName] is not under dont_touch"
        }
    }
    if {$drivers != 1 || $reader eq "NULL"} {
        fault "revision bit $bit: $drivers loads on its ties"
        continue
    }
    lassign [center $reader] rx ry
    set far 0
    foreach kind {hi lo} {
        lassign [center [dict get $pair $kind]] x y
        set far [expr {max($far, abs($x - $rx) + abs($y - $ry))}]
    }
    lappend tie_lines [format "  bit %d  reader %-44s farthest tie %5.1f um" $bit [$reader getName] [expr {double($far) / $dbu}]]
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
puts $channel "Spare cells by domain and cell:"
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
puts $channel "Revision ties:"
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
