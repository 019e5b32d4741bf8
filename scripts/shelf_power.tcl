# ------------------------------------------------------------------
# shelf_power.tcl  Instance power of one corner and activity file
# ------------------------------------------------------------------

# Every line for scripts/shelf_power.py starts with a keyword in
# capitals; the rest is the session's log.

# ==================================================================
# Design and parasitics
# ==================================================================

foreach lef $::env(SHELF_LEFS) {
    read_lef $lef
}
foreach lib $::env(SHELF_LIBS) {
    read_liberty $lib
}
read_def $::env(SHELF_DEF)
read_spef $::env(SHELF_SPEF)

# Drivers without parasitics, in whole or in part, leaving out pins on
# no net or on a net of their own (unused SRAM outputs)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set sections 0
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        incr sections
    } elseif {[string trim $line] ne ""} {
        set pin [get_pins -quiet [string trim $line]]
        if {[llength $pin] != 1} {
            error "shelf_power.tcl: unannotated driver [string trim $line] not found"
        }
        set net [$pin net]
        if {$net ne "NULL" && ([llength [get_pins -of_objects $net]] > 1
                               || [llength [get_ports -quiet -of_objects $net]] > 0)} {
            incr unannotated
        }
    }
}
if {$sections != 2} {
    error "shelf_power.tcl: parasitic annotation report not understood"
}
puts "UNANNOTATED_DRIVERS $unannotated"

# ==================================================================
# Port drivers and loads
# ==================================================================

# Only the drivers and loads of the constraints are applied. Their
# clocks are left out, because the timer gives every pin of a clock
# network the clock's full rate whatever the activity says, which
# would hide a stopped dsp_clk and every gated clock. read_vcd needs
# a clock, so a virtual one is made that reaches no pin.
set port_lines 0
set constraints [open $::env(SHELF_SDC)]
foreach line [split [read $constraints] \n] {
    if {[regexp {^set_(driving_cell|load) } $line]} {
        eval $line
        incr port_lines
    }
}
close $constraints
puts "PORT_CONSTRAINTS $port_lines"

create_clock -name activity -period 20

# ==================================================================
# Activity
# ==================================================================

read_vcd -scope $::env(SHELF_SCOPE) $::env(SHELF_VCD)

# Pins that took no activity from the simulation, by origin
set origins [open $::env(SHELF_ORIGINS) w]
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "vcd"} {
        incr annotated
    } else {
        set net [$pin net]
        set net_name [expr {$net eq "NULL" ? "NULL" : [get_full_name $net]}]
        puts $origins "[get_full_name [$pin instance]]\t[get_name $pin]\t$net_name\t$origin"
    }
}
close $origins
puts "ANNOTATED_PINS $annotated"

# ==================================================================
# Power
# ==================================================================

report_power -digits 6

with_output_to_variable total { report_power -digits 9 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $total -> internal switching leakage sum]} {
    error "shelf_power.tcl: no total row in report_power"
}
puts "DESIGN_TOTAL $internal $switching $leakage $sum"

report_power -instances [get_cells *] -digits 9 > $::env(SHELF_INSTANCES)

# Master of every instance, and whether a Liberty cell stands behind it
set masters [open $::env(SHELF_MASTERS) w]
foreach cell [get_cells *] {
    set timing [expr {[$cell liberty_cell] eq "NULL" ? "none" : "liberty"}]
    puts $masters "[get_full_name $cell]\t[get_property $cell ref_name]\t$timing"
}
close $masters

puts "SHELF_POWER_END"
