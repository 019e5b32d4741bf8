# ------------------------------------------------------------------
# id_check.tcl  Router check of the revision landings after routing
# ------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/5_route.odb
source flow/r20/id_layer.tcl

set report $::env(REPORTS_DIR)/id_layer.rpt
set faults [check_revision_landings $::env(REPORTS_DIR)/id_layer_drc.rpt $report]

set channel [open $report]
puts [read $channel]
close $channel
if {$faults > 0} {
    error "id_check: $faults faults at the revision landings, see $report"
}
