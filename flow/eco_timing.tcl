# ------------------------------------------------------------------
# eco_timing.tcl  Modes, parasitics and slack of the functional ECO
# ------------------------------------------------------------------

namespace eval eco {
    variable corners {slow fast}
    variable libraries [dict create]
    variable modes {}
    # One extraction serves both corners. Capacitance is scaled 12% up
    # at the slow corner and down at the fast one, the spread of the
    # kit's extraction corners about nominal.
    variable capacitance_scale [dict create slow 1.12 fast 0.88]
}

proc eco::read_libraries {} {
    foreach corner $eco::corners {
        dict set eco::libraries $corner $::env([string toupper $corner]_LIB_FILES)
        foreach file [dict get $eco::libraries $corner] {
            read_liberty $file
        }
    }
}

# Every mode of ECO_MODES is read, and a missing one stops the stage
proc eco::read_modes {} {
    set ::clock_tree_built 1
    set eco::modes $::env(ECO_MODES)
    foreach mode $eco::modes {
        set file constraints/$mode.sdc
        if {![file exists $file]} {
            error "eco: mode $mode has no constraints ($file)"
        }
        read_sdc -mode $mode $file
    }
}

# Parasitics under a tag, read once per corner. A name already read is
# ignored, so each timing gets a tag of its own.
proc eco::extract {tag} {
    set folder $::env(OBJECTS_DIR)/eco
    file mkdir $folder
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $folder/nominal.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    file delete $nominal
    foreach corner $eco::corners {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $eco::capacitance_scale $corner] PF"]
        if {$scaled eq $text} {
            error "eco: no capacitance unit line in the extracted parasitics"
        }
        set file $folder/${tag}_$corner.spef
        set channel [open $file w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -name ${tag}_$corner $file
    }
    foreach mode $eco::modes {
        foreach corner $eco::corners {
            define_scene ${mode}_${corner}_$tag -mode $mode \
                -liberty [dict get $eco::libraries $corner] -spef ${tag}_$corner
        }
    }
}

# Worst slack of each check and the count of limit violations in each
# scene of a tag. A check with no path counts as met.
proc eco::figures {tag} {
    set figures [dict create]
    foreach mode $eco::modes {
        foreach corner $eco::corners {
            set scene ${mode}_${corner}_$tag
            set row [dict create]
            foreach {kind option} {setup -max_delay hold -min_delay recovery -recovery removal -removal} {
                with_output_to_variable text {report_check_types -scenes $scene $option -digits 3}
                set worst ""
                foreach {- value} [regexp -all -line -inline {^\S.*\s(-?\d+\.\d+)$} $text] {
                    if {$worst eq "" || $value < $worst} {
                        set worst $value
                    }
                }
                dict set row $kind $worst
            }
            with_output_to_variable text {
                report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
            }
            dict set row limits [llength [regexp -all -line -inline {\(VIOLATED\)$} $text]]
            dict set figures ${mode}_$corner $row
        }
    }
    return $figures
}

# One line a scene, read back by the record script
proc eco::write_figures {file stage figures} {
    set channel [open $file w]
    puts $channel [format "%-8s %-14s %10s %10s %10s %10s %7s" stage scene setup hold recovery removal limits]
    dict for {scene row} $figures {
        puts $channel [format "%-8s %-14s %10s %10s %10s %10s %7s" $stage $scene \
                           [dict get $row setup] [dict get $row hold] [dict get $row recovery] \
                           [dict get $row removal] [dict get $row limits]]
    }
    close $channel
}

# Pins of every signal net, to find the nets that an edit touches
proc eco::net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Wires of the nets whose pins changed are taken out, and the router
# routes them again around what stays.
proc eco::route_touched {before tag} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    source flow/overflow.tcl
    set congestion_file $::env(REPORTS_DIR)/congestion_$tag.rpt
    file delete -force $congestion_file
    clear_overflow_markers
    global_route -end_incremental -congestion_report_file $congestion_file
    stop_on_overflow $congestion_file

    set route_args [list -output_drc $::env(REPORTS_DIR)/${tag}_drc.rpt \
                        -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args

    # Rerouted nets can break the antenna rule again
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    if {[check_antennas]} {
        error "eco: antenna violations remain after three repairs"
    }
    if {![design_is_routed]} {
        error "eco: nets are left unrouted"
    }
    eco::check_router_clean $::env(REPORTS_DIR)/${tag}_drc.rpt
    puts [format "ECO routing %s: %d nets rerouted, %d antenna rounds" $tag [dict size $touched] $rounds]
    return [dict size $touched]
}

# The router's own report of what it left; any violation stops the stage
proc eco::check_router_clean {file} {
    if {![file exists $file]} {
        error "eco: the router wrote no violation report ($file)"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count > 0} {
        error "eco: the router left $count violations (see $file)"
    }
    if {[string trim $text] ne ""} {
        error "eco: $file is not empty but lists no violation in a known form"
    }
}
