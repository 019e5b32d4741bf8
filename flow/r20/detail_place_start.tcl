# ------------------------------------------------------------------
# detail_place_start.tcl  AON density cap removed, cells given regions
# ------------------------------------------------------------------

set block [ord::get_db_block]
set strip [lindex [[$block findRegion AON] getBoundaries] 0]
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] == $::env(FP_AON_DENSITY)
        && [$box yMin] == [$strip yMin] && [$box yMax] == [$strip yMax]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} {
    error "detail_place_start: $removed density caps of the AON strip found"
}

source flow/domains.tcl
