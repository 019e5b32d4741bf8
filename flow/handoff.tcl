# ------------------------------------------------------------------
# handoff.tcl  Abstract, timing views and their checks
# ------------------------------------------------------------------

# VIEW is abstract, timing or check. Each timing view is written in a
# session of its own, because with several corners loaded the fast
# view takes the slow corner's clock-to-output.
set view $::env(VIEW)
if {$view ni {abstract timing check}} {
    error "handoff.tcl: VIEW must be abstract, timing or check, not $view"
}

# ==================================================================
# LEF abstract
# ==================================================================

if {$view eq "abstract"} {
    read_db $::env(ODB_FILE)

    write_abstract_lef $::env(LEF_FILE)
}

# ==================================================================
# Liberty of one mode and corner
# ==================================================================

if {$view eq "timing"} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(ODB_FILE)
    read_spef $::env(SPEF_FILE)

    set ::clock_tree_built 1
    set sdc_mode $::env(MODE)
    source $::env(VIEW_SDC)

    report_tns
    report_wns
    write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name sorata_fft $::env(TIMING_FILE)
}

# ==================================================================
# Checks of the written views
# ==================================================================

if {$view eq "check"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(LEF_FILE)

    set master [[ord::get_db] findMaster sorata_fft]
    if {$master eq "NULL"} {
        error "handoff.tcl: no macro sorata_fft in $::env(LEF_FILE)"
    }

    # Supply pins
    foreach {name use} {VDD_SW POWER VDD_AON POWER VSS GROUND} {
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            error "handoff.tcl: supply pin $name missing from the abstract"
        }
        if {[$mterm getSigType] ne $use} {
            error "handoff.tcl: supply pin $name has use [$mterm getSigType], not $use"
        }
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[lsort -unique $layers] ne "TopMetal2"} {
            error "handoff.tcl: supply pin $name lies on [lsort -unique $layers], not TopMetal2 alone"
        }
        puts "Supply pin $name: $use, [llength $layers] shapes on TopMetal2"
    }

    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    puts "Signal pins in the abstract: $signals"

    # Every Liberty view holds the block with each signal pin. The
    # timer lists a bus as well as its bits, so buses are left out.
    foreach lib $::env(TIMING_FILES) {
        read_liberty $lib
        set name [file rootname [file tail $lib]]
        if {[get_lib_cells -quiet $name/sorata_fft] eq ""} {
            error "handoff.tcl: no cell sorata_fft in library $name of $lib"
        }
        set names [lmap port [get_lib_pins $name/sorata_fft/*] {get_name $port}]
        set bits  [lsearch -all -inline -glob $names {*\[*}]
        set buses [lsort -unique [lmap bit $bits {regsub {\[.*} $bit {}}]]
        set ports [llength [lsearch -all -inline -not -regexp $names "^([join $buses |])\$"]]
        if {$ports != $signals} {
            error "handoff.tcl: $lib has $ports pins, the abstract $signals"
        }
        puts "Liberty $name: $ports pins"
    }
}
