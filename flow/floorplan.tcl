# ------------------------------------------------------------------
# floorplan.tcl  Die and core outline from the netlist's area
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# Area of the netlist
# ==================================================================

# Flops are counted at the size of their scan twins, which replace
# them right after the floorplan.
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set cell_area [expr {$cell_area * (1.0 + $::env(FP_CELL_GROWTH))}]

# ==================================================================
# Outline
# ==================================================================

set core_area [expr {($macro_area + $cell_area) / ($::env(FP_UTILIZATION) / 100.0)}]

foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h  [expr {double([$site getHeight]) / $dbu}]

set core_w [expr {ceil(sqrt($core_area * $::env(FP_ASPECT)) / $site_w) * $site_w}]
set core_h [expr {ceil($core_area / $core_w / $row_h) * $row_h}]

# The margin is a whole number of sites and rows, so that the core's
# corner and every row lie on the placement grid.
set margin_x [expr {ceil($::env(FP_MARGIN) / $site_w) * $site_w}]
set margin_y [expr {ceil($::env(FP_MARGIN) / $row_h) * $row_h}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 \
                          [expr {2 * $margin_x + $core_w}] [expr {2 * $margin_y + $core_h}]]

puts [format "Floorplan: macros %.0f um2, cells with growth %.0f um2, core %.1f x %.1f um" \
          $macro_area $cell_area $core_w $core_h]
