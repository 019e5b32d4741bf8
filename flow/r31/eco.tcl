# ------------------------------------------------------------------
# eco.tcl  Clock tree mended on extraction, then 2.0's repair
# ------------------------------------------------------------------

# Release 2.0's post-route repair reads the routed layout, extracts it
# and removes the fillers. The SRAM clock advance, the clock tree's
# slews and the free branch are mended right there, ahead of its first
# repair, which release 1.0's script calls as it must stay, so that
# command is wrapped once. The repair then legalizes and routes the
# added and resized cells.
source flow/r30/spares.tcl
source flow/r31/free_branch.tcl
source flow/r30/clock_slew.tcl
source flow/r31/sram_advance.tcl
set free_branch::scenes [dict create slow func_slow_before fast func_fast_before]
set sram_advance::scenes $free_branch::scenes

rename repair_design repair_design_after_clock
proc repair_design {args} {
    mend_sram_advance
    set resized [size_up_clock_drivers $::env(CLOCK_SLEW_LIMIT)]
    puts "Clock slew: [llength $resized] drivers sized up: [join $resized {, }]"
    balance_free_branch_routed
    rename repair_design {}
    rename repair_design_after_clock repair_design
    repair_design {*}$args
}

# Release 1.0's repair reads each mode's constraints from
# constraints/, and those of release 3.1 stand in constraints/r31/,
# where the spare gates' tied enables are taken as open in shift.
rename read_sdc read_sdc_as_named
proc read_sdc {args} {
    set file [lindex $args end]
    if {[file dirname $file] eq "constraints" && [file exists constraints/r31/[file tail $file]]} {
        lset args end constraints/r31/[file tail $file]
    }
    puts "Constraints: [lindex $args end]"
    read_sdc_as_named {*}$args
}

# The switch pairs' gaps are held back from other nets up to the
# repair's own route, and given back before the database is written.
source flow/r30/landings.tcl
rename write_db write_db_with_gaps
proc write_db {args} {
    puts "Switch ties: [release_switch_gaps] gaps given back to routing"
    rename write_db {}
    rename write_db_with_gaps write_db
    write_db {*}$args
}

# The observation taps follow the hold buffers of the repair before
# the changed nets are routed again. A tap adds a load to a macro
# pin's net, and on the first 3.1 layout the moves of this stage left
# 46 slew and fanout faults, the BIST data pins' 0.6 ns slew limit
# among them, so the limits are repaired once more after them.
source flow/r31/test_logic.tcl
rename repair_timing repair_timing_before_taps
proc repair_timing {args} {
    repair_timing_before_taps {*}$args
    if {"-hold" in $args} {
        report_tap_move "the post-route repair"
        repair_design
    }
}

source flow/r20/eco.tcl

set free_branch::scenes [dict create slow func_slow_after fast func_fast_after]
report_port_spread dsp_clk
report_port_spread hclk
