# ------------------------------------------------------------------
# post_floorplan.tcl  Pins, power regions and scan flops
# ------------------------------------------------------------------

source flow/geometry.tcl
source flow/pins.tcl
source flow/power_regions.tcl
source flow/scan_swap.tcl

source flow/counts.tcl
report_counts "floorplan"
