# ------------------------------------------------------------------
# placed_timing.tcl  Setup of a placed design at the slow corner
# ------------------------------------------------------------------

# Run with TIMING_ODB, TIMING_LIBS (slow corner), TIMING_SDC and
# TIMING_RC set, from the project's root. Clocks are ideal, wires are
# estimated from the placement, and the mode's uncertainty and
# derates are those of its constraints.
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
source $::env(TIMING_SDC)
source $::env(TIMING_RC)
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3

# Worst path with its logic levels: the cell outputs after the
# launching register's
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set outputs 0
foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
        incr outputs
    }
}
puts "PATH start [get_full_name [get_property $path startpoint]] end [get_full_name [get_property $path endpoint]]\
      slack [format %.3f [get_property $path slack]] levels [expr {$outputs - 1}]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
