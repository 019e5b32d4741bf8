# ------------------------------------------------------------------
# power_regions.tcl  AON strip as an exclusive region
# ------------------------------------------------------------------

# u_aon's cells are placed in the strip and nowhere else, and no
# other cell enters it. Cells that later steps add are given to a
# region by domains.tcl.
set region [odb::dbRegion_create $block AON]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [to_dbu $core_lx] [to_dbu $core_ly] [to_dbu $core_ux] [to_dbu $strip_uy]

set group [odb::dbGroup_create $region AON]

set aon_cells 0
foreach inst [$block getInsts] {
    if {[string match u_aon.* [$inst getName]]} {
        $group addInst $inst
        incr aon_cells
    }
}
if {$aon_cells == 0} {
    error "power_regions: no u_aon cells found"
}

# The grid of the strip is given a region 0.7 um taller, so that the
# VSS rail on the strip's upper edge is drawn and joined by the AON
# grid. On the row edge itself, neither grid takes it.
set grid_region [odb::dbRegion_create $block AON_GRID]
odb::dbBox_create $grid_region [to_dbu $core_lx] [to_dbu $core_ly] [to_dbu $core_ux] \
    [to_dbu [expr {$strip_uy + 0.7}]]

puts [format "Power regions: AON strip of %d rows (%.2f um) holds %d cells" \
          $aon_rows $strip_h $aon_cells]
