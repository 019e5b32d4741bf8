# ------------------------------------------------------------------
# picture.tcl  Layout picture of a placed or routed DEF
# ------------------------------------------------------------------

# openroad -gui flow/picture.tcl, with DEF_FILE and IMAGE_FILE set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Cells, macros and regions, without the grid's and the nets' wires
gui::set_display_controls "Nets/*"               visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions"         visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -resolution 2.0 $::env(IMAGE_FILE)
exit
