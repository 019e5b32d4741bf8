# ------------------------------------------------------------------
# eco.tcl  Post-route repair of every mode at both corners
# ------------------------------------------------------------------

# Each run starts from the routed and filled database, so that it
# repeats exactly, and leaves its result for the finishing stages.
set source_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set eco_db    $::env(RESULTS_DIR)/5_4_eco.odb
set report    $::env(REPORTS_DIR)/5_4_eco.rpt
file delete -force $eco_db $report

# ==================================================================
# Libraries, database and modes
# ==================================================================

set corners {slow fast}
set libraries [dict create]
foreach corner $corners {
    dict set libraries $corner $::env([string toupper $corner]_LIB_FILES)
    foreach file [dict get $libraries $corner] {
        read_liberty $file
    }
}

read_db $source_db
source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
set modes {func swoff shift}
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}

# ==================================================================
# Parasitics and slack by mode and corner
# ==================================================================

# One extraction serves both corners. Capacitance is scaled by 12%
# up at the slow corner and down at the fast one, the spread of the
# kit's extraction corners about nominal.
set capacitance_scale [dict create slow 1.12 fast 0.88]
set spef_dir $::env(OBJECTS_DIR)/eco
file mkdir $spef_dir

proc extract_corners {tag} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::spef_dir/nominal.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    file delete $nominal
    foreach corner $::corners {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::capacitance_scale $corner] PF"]
        if {$scaled eq $text} {
            error "eco: no capacitance unit line in the extracted parasitics"
        }
        set file $::spef_dir/${tag}_$corner.spef
        set channel [open $file w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -name ${tag}_$corner $file
    }
}

# Worst slack of each check, and the count of limit violations, of
# one scene. A check with no path counts as met.
proc scene_figures {scene} {
    set figures [dict create]
    foreach {kind option} {setup -max_delay hold -min_delay recovery -recovery removal -removal} {
        with_output_to_variable text {report_check_types -scenes $scene $option -digits 3}
        set worst ""
        foreach {- value} [regexp -all -line -inline {^\S.*\s(-?\d+\.\d+)$} $text] {
            if {$worst eq "" || $value < $worst} {
                set worst $value
            }
        }
        dict set figures $kind $worst
    }
    with_output_to_variable text {
        report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
    }
    dict set figures limits [llength [regexp -all -line -inline {\(VIOLATED\)$} $text]]
    return $figures
}

# Parasitics read again under a name already taken are ignored, so
# the timing after the repair gets scenes of its own.
proc define_scenes {tag} {
    foreach mode $::modes {
        foreach corner $::corners {
            set scene ${mode}_${corner}_$tag
            define_scene $scene -mode $mode -liberty [dict get $::libraries $corner] \
                -spef ${tag}_$corner
        }
    }
}

proc all_figures {tag} {
    set figures [dict create]
    foreach mode $::modes {
        foreach corner $::corners {
            dict set figures ${mode}_$corner [scene_figures ${mode}_${corner}_$tag]
        }
    }
    return $figures
}

extract_corners before
define_scenes before
set before [all_figures before]

# ==================================================================
# Repair
# ==================================================================

set block [ord::get_db_block]

# Cells and connections as routed, to find what the repair touches
proc is_filler {inst} {
    return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

remove_fillers
global_route -start_incremental

# Limits first, then setup and hold with a small margin for the
# difference between this extraction and sign-off's.
repair_design
repair_timing -setup -setup_margin 0.03 -skip_gate_cloning
repair_timing -hold -hold_margin 0.03

# ==================================================================
# Legalization of new and resized cells
# ==================================================================

source flow/domains.tcl

# Every cell that the repair left as it was is locked, so that only
# new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        continue
    }
    lassign [dict get $cells_before $name] master - status
    if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
source flow/region_check.tcl

# ==================================================================
# Changes
# ==================================================================

set added   [dict create]
set resized {}
set moved   0
set touched [dict create]
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        dict incr added $master
        set changed 1
    } else {
        lassign [dict get $cells_before $name] old_master old_location
        set changed 0
        if {$old_master ne $master} {
            lappend resized "$name $old_master -> $master"
            set changed 1
        } elseif {$old_location ne [$inst getLocation]} {
            incr moved
            set changed 1
        }
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
set removed 0
dict for {name -} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}

# ==================================================================
# Routing of the touched nets
# ==================================================================

# Wires of every net whose pins changed or moved are taken out, and
# the router routes them again around the wiring that stays.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source flow/overflow.tcl
set congestion_file $::env(REPORTS_DIR)/congestion_eco.rpt
file delete -force $congestion_file
clear_overflow_markers
global_route -end_incremental -congestion_report_file $congestion_file
stop_on_overflow $congestion_file

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
                    -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
if {[check_antennas]} {
    error "eco: antenna violations remain after three repairs"
}
if {![design_is_routed]} {
    error "eco: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
source flow/connect_supplies.tcl
connect_supplies

write_db $eco_db

# ==================================================================
# Report
# ==================================================================

extract_corners after
define_scenes after
set after [all_figures after]

set channel [open $report w]
puts $channel "ECO on [file tail $source_db]"
puts $channel ""
puts $channel [format "%-28s %d" "Cells added" [tcl::mathop::+ 0 {*}[dict values $added]]]
dict for {master count} $added {
    puts $channel [format "  %-26s %d" $master $count]
}
puts $channel [format "%-28s %d" "Cells removed" $removed]
puts $channel [format "%-28s %d" "Cells resized" [llength $resized]]
foreach line $resized {
    puts $channel "  $line"
}
puts $channel [format "%-28s %d" "Cells moved" $moved]
puts $channel [format "%-28s %d" "Nets rerouted" [dict size $touched]]
puts $channel [format "%-28s %d" "Antenna repair rounds" $antenna_rounds]
puts $channel ""
puts $channel [format "%-12s %-10s %15s %15s %15s %15s %11s" \
                   Scene "" "Setup (ns)" "Hold (ns)" "Recovery (ns)" "Removal (ns)" "Limits"]
foreach scene [dict keys $before] {
    foreach {label figures} [list before [dict get $before $scene] after [dict get $after $scene]] {
        puts $channel [format "%-12s %-10s %15s %15s %15s %15s %11s" $scene $label \
                           [dict get $figures setup] [dict get $figures hold] \
                           [dict get $figures recovery] [dict get $figures removal] \
                           [dict get $figures limits]]
    }
}
close $channel

set channel [open $report]
puts [read $channel]
close $channel
