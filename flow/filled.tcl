# ------------------------------------------------------------------
# filled.tcl  Fill cells joined to their region's supply
# ------------------------------------------------------------------

source flow/connect_supplies.tcl
connect_supplies

foreach name {VDD_SW VDD_AON VSS} {
    check_power_grid -net $name
}

source flow/counts.tcl
report_counts "fill"
