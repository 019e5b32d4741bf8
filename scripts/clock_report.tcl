# ------------------------------------------------------------------
# clock_report.tcl  Clock tree figures of one corner and mode
# ------------------------------------------------------------------

# Every line for the report starts with a keyword that
# scripts/clock_report.py reads; the rest is the session's log.

# ==================================================================
# Design and constraints
# ==================================================================

foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# Clock-path slew limits are kept as the SDC sets them, so that they
# can be held against every pin of the tree
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
        set limit [lindex $words 0]
        set names {}
        foreach object [lrange $words 1 end] {
            foreach clock [get_clocks -quiet $object] {
                lappend names [get_name $clock]
            }
        }
        if {$names eq {}} {
            set names [get_name [all_clocks]]
        }
        foreach name $names {
            lappend ::clock_path_limits $name $limit
        }
    }
    sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ==================================================================
# Parasitics
# ==================================================================

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "PARASITICS spef"
} elseif {[info exists ::env(CLOCK_RULES)] && $::env(CLOCK_RULES) ne ""} {
    # The extraction reaches the timer only through a SPEF file
    extract_parasitics -ext_model_file $::env(CLOCK_RULES)
    write_spef $::env(CLOCK_SPEF_OUT)
    read_spef $::env(CLOCK_SPEF_OUT)
    puts "PARASITICS extracted"
} else {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
    puts "PARASITICS estimated"
}

# Nets whose driver the timer sees without wires
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "clock_report: no parasitic annotation figure"
}
puts "ANNOTATION unannotated $unannotated nets [llength [[ord::get_db_block] getNets]]"

# ==================================================================
# Utilization
# ==================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "*fill*" [$master getName]]} {
        continue
    }
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "UTILIZATION %.2f" [expr {100.0 * $used_area / $core_area}]]

# ==================================================================
# Clock tree pins and sinks
# ==================================================================

# Registers, and everything that stops a walk through logic
set registers {}
set sequential {}
foreach cell [all_registers -cells] {
    dict set sequential [get_full_name $cell] 1
    if {![string match "RM_IHPSG13_*" [get_property $cell ref_name]]} {
        dict set registers [get_full_name $cell] 1
    }
}
foreach cell [get_cells -quiet -filter "ref_name=~RM_IHPSG13_*" *] {
    dict set sequential [get_full_name $cell] 1
}

proc worst_slew {pin} {
    return [expr {max([get_property $pin slew_max], 0.0)}]
}

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Walks from the clock port through buffers, inverters, gates and muxes
# to the pins that clock a register or a macro
proc clock_network {port} {
    set tree {}
    set sinks {}
    set pending [get_nets [get_name $port]]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[get_property $pin is_register_clock]} {
                lappend sinks $pin
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[dict exists $::sequential [get_full_name $cell]]} {
                continue
            }
            lappend tree $pin
            foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                lappend tree $output
                lappend pending [get_nets -of_objects $output]
            }
        }
    }
    return [list $tree $sinks]
}

set macro_clock_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_ports $name]
    lassign [clock_network $port] tree sinks

    # Insertion delay and skew over every register
    set arrivals {}
    foreach pin $sinks {
        set cell [get_cells -of_objects $pin]
        if {[string match "RM_IHPSG13_*" [get_property $cell ref_name]]} {
            lappend macro_clock_pins $pin
            continue
        }
        lappend arrivals [late_arrival $pin]
    }
    if {[llength $arrivals] == 0} {
        puts "CLOCK $name registers 0"
        continue
    }
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "CLOCK %s registers %d min %.4f mean %.4f max %.4f skew %.4f" $name \
              [llength $arrivals] $low [expr {$total / [llength $arrivals]}] $high [expr {$high - $low}]]

    # Slew over the tree and its sinks
    set worst 0.0
    set worst_pin ""
    set over 0
    set limit ""
    if {[dict exists $::clock_path_limits $name]} {
        set limit [dict get $::clock_path_limits $name]
    }
    foreach pin [concat $tree $sinks] {
        set slew [worst_slew $pin]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            incr over
            if {$over <= 10} {
                puts [format "SLEW_OVER %s %s %.4f %s" $name [get_full_name $pin] $slew $limit]
            }
        }
    }
    puts [format "SLEW %s pins %d worst %.4f at %s limit %s over %d" $name \
              [expr {[llength $tree] + [llength $sinks]}] $worst $worst_pin \
              [expr {$limit eq "" ? "none" : $limit}] $over]
}

# ==================================================================
# SRAM clock advance
# ==================================================================

proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Registers whose outputs reach the pins through logic alone
proc launching_registers {pins} {
    set found {}
    set pending $pins
    set seen {}
    while {[llength $pending] > 0} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set name [get_full_name $cell]
            if {[dict exists $::registers $name]} {
                dict set found $name 1
            } elseif {![dict exists $::sequential $name]} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction==input"]
            }
        }
    }
    return [dict keys $found]
}

# Registers that the pins reach through logic alone
proc capturing_registers {pins} {
    set found {}
    set pending $pins
    set seen {}
    while {[llength $pending] > 0} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            if {[dict exists $::registers $name]} {
                dict set found $name 1
            } elseif {![dict exists $::sequential $name]} {
                lappend pending {*}[get_pins -of_objects $cell -filter "direction==output"]
            }
        }
    }
    return [dict keys $found]
}

set macros {}
foreach pin $macro_clock_pins {
    dict lappend macros [get_full_name [get_cells -of_objects $pin]] $pin
}
foreach macro [lsort [dict keys $macros]] {
    set launch [launching_registers [get_pins -quiet "$macro/*_ADDR* $macro/*_DIN*"]]
    set capture [capturing_registers [get_pins -quiet "$macro/*_DOUT*"]]
    set beside [lsort -unique [concat $launch $capture]]
    set clock_arrivals {}
    foreach pin [dict get $macros $macro] {
        if {![string match "*BIST*" [get_full_name $pin]]} {
            lappend clock_arrivals [late_arrival $pin]
        }
    }
    if {[llength $beside] == 0 || [llength $clock_arrivals] == 0} {
        puts "ADVANCE $macro registers 0"
        continue
    }
    set total 0.0
    foreach name $beside {
        set total [expr {$total + [late_arrival [register_clock_pin [get_cells $name]]]}]
    }
    set mean [expr {$total / [llength $beside]}]
    set macro_clock [tcl::mathfunc::max {*}$clock_arrivals]
    puts [format "ADVANCE %s registers %d launch %d capture %d mean %.4f macro %.4f advance %.4f" $macro \
              [llength $beside] [llength $launch] [llength $capture] $mean $macro_clock \
              [expr {$mean - $macro_clock}]]
}

puts "CLOCK_REPORT_END"
