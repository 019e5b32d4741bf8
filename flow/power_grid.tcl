# ------------------------------------------------------------------
# power_grid.tcl  VDD_SW, VDD_AON and VSS grids by region
# ------------------------------------------------------------------

source flow/geometry.tcl

# ==================================================================
# Supply nets
# ==================================================================

foreach {name type} {VDD_SW POWER VDD_AON POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
}

# The rules keep later global_connect calls right. Cells of the
# strip take VDD_AON; supplies.tcl checks every pin by location.
add_global_connection -net VDD_SW  -pin_pattern {^VDD$}       -power
add_global_connection -net VDD_SW  -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD_SW  -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD$}       -power -region AON
add_global_connection -net VSS     -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS     -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD_SW  -ground VSS
set_voltage_domain -name AON  -power VDD_AON -ground VSS -region AON_GRID

# ==================================================================
# SW region
# ==================================================================

# TopMetal2 straps stay at 5 um, so that the kit's wide-line spacing
# (TM2.bR) never applies, and both top layers cover about a third
# of the area, above their density minimum of 25%. The via stacks
# from the rails to TopMetal1 are two cuts wide. As wide as the
# straps, they blocked a third of the vertical tracks of Metal2 and
# Metal4 on every row, and global routing overflowed along them.
define_pdn_grid -name sw_grid -voltage_domains CORE
add_pdn_stripe  -grid sw_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid sw_grid -layer TopMetal1 -width 6.0 -pitch 36.0 -spacing 12.0 -offset 9.0
add_pdn_stripe  -grid sw_grid -layer TopMetal2 -width 5.0 -pitch 30.0 -spacing 10.0 -offset 7.5
add_pdn_connect -grid sw_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid sw_grid -layers {TopMetal1 TopMetal2}

# ==================================================================
# AON strip
# ==================================================================

define_pdn_grid -name aon_grid -voltage_domains AON
add_pdn_stripe  -grid aon_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid aon_grid -layer TopMetal1 -width 6.0 -pitch 36.0 -spacing 12.0 -offset 9.0
add_pdn_stripe  -grid aon_grid -layer TopMetal2 -width 5.0 -pitch 30.0 -spacing 10.0 -offset 7.5
add_pdn_connect -grid aon_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid aon_grid -layers {TopMetal1 TopMetal2}

# ==================================================================
# Macros
# ==================================================================

# The SRAMs' supply pins run upright on Metal4 and the grid above
# does not reach them. Metal5 stripes cross the pins and join the
# TopMetal1 straps. Metal5 is the only signal layer over a macro, so
# the stripes are kept narrow.
define_pdn_grid -name sram_grid -macro -cells [list $::env(BANK_MACRO) $::env(TABLE_MACRO)] \
    -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe  -grid sram_grid -layer Metal5 -width 2.0 -pitch 40.0 -spacing 8.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
