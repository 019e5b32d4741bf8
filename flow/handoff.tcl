# ------------------------------------------------------------------
# handoff.tcl  Abstract, supplies, netlist and timing views
# ------------------------------------------------------------------

# VIEW names the one view that a session writes or checks. Each timing
# view gets a session of its own, because with several corners loaded
# the fast view takes the slow corner's clock-to-output.
set view $::env(VIEW)
set views {abstract supplies netlist parasitics timing constraints resolved check}
if {$view ni $views} {
    error "handoff.tcl: VIEW must be one of [join $views {, }], not $view"
}

# ==================================================================
# LEF abstract
# ==================================================================

if {$view eq "abstract"} {
    read_db $::env(ODB_FILE)

    write_abstract_lef $::env(LEF_FILE)
}

# ==================================================================
# Supply of the cells behind each port
# ==================================================================

# One tab-separated row for each cell on a port's net, with the nets
# on its supply pins. A port that meets no cell (an unused input) gets
# the cell nearest to its pin instead, marked as such.
proc supply_nets {inst} {
    set power  {}
    set ground {}
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net  [$iterm getNet]
        set name [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]
        if {$type eq "POWER"} {
            lappend power $name
        } else {
            lappend ground $name
        }
    }
    list [join [lsort -unique $power] +] [join [lsort -unique $ground] +]
}

proc nearest_inst {block bterm} {
    set pin   [$bterm getBBox]
    set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y     [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set found "NULL"
    set best  -1
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set dx  [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        set dy  [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        set gap [expr {hypot($dx, $dy)}]
        if {$best < 0 || $gap < $best} {
            set best  $gap
            set found $inst
        }
    }
    return $found
}

if {$view eq "supplies"} {
    read_db $::env(ODB_FILE)
    set block [ord::get_db_block]
    set out [open $::env(SUPPLY_FILE) w]

    # Supply nets
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            puts $out [join [list supply [$net getName] [$net getSigType]] \t]
        }
    }

    # Signal ports
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set direction [string tolower [$bterm getIoType]]
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            set inst [nearest_inst $block $bterm]
            if {$inst eq "NULL"} {
                error "handoff.tcl: port [$bterm getName] meets no cell and has none near it"
            }
            set iterms [list [lindex [$inst getITerms] 0]]
            set basis nearest
        } else {
            set basis cell
        }
        foreach iterm $iterms {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            lassign [supply_nets $inst] power ground
            puts $out [join [list pin [$bterm getName] $direction $basis [$inst getName] [$master getName] \
                                 [$master getType] $power $ground] \t]
        }
    }
    close $out
}

# ==================================================================
# Netlist with supply connections
# ==================================================================

if {$view eq "netlist"} {
    read_db $::env(ODB_FILE)

    write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
}

# ==================================================================
# Parasitics
# ==================================================================

if {$view eq "parasitics"} {
    read_db $::env(ODB_FILE)

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(SPEF_FILE)
}

# ==================================================================
# Liberty of one mode and corner
# ==================================================================

# Libraries of one corner, the routed database and its parasitics
proc read_routed_design {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db $::env(ODB_FILE)
    read_spef $::env(SPEF_FILE)
}

if {$view eq "timing"} {
    read_routed_design

    set ::clock_tree_built 1
    set sdc_mode $::env(MODE)
    source $::env(VIEW_SDC)

    report_tns
    report_wns
    write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name sorata_fft $::env(TIMING_FILE)
}

# ==================================================================
# Constraints of one mode, resolved on the layout
# ==================================================================

# The port budgets count from the mean clock arrival, and the swoff
# case analysis finds the clamp enables by query. Both are resolved
# here at one corner and written out as plain SDC.
if {$view eq "constraints"} {
    read_routed_design

    set ::clock_tree_built 1
    source $::env(MODE_SDC)

    write_sdc $::env(RESOLVED_SDC)
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
}

# The resolved file alone, read back to compare its slack
if {$view eq "resolved"} {
    read_routed_design

    source $::env(RESOLVED_SDC)
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
}

# ==================================================================
# Read-back of the written views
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
