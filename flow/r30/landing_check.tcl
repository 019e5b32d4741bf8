# ------------------------------------------------------------------
# landing_check.tcl  Router check of the switch landings after routing
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/5_route.odb
source flow/r30/landings.tcl

set report $::env(REPORTS_DIR)/landings.rpt
set faults [check_switch_landings $::env(REPORTS_DIR)/landings_drc.rpt $report]

set channel [open $report]
puts [read $channel]
close $channel
if {$faults > 0} {
    error "landing_check: $faults faults at the switch landings, see $report"
}
