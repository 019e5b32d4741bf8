# ------------------------------------------------------------------
# save_image.tcl  Picture of the whole die, cells and macros
# ------------------------------------------------------------------

# Cells, macros and regions, without the grid's and the nets' wires
gui::set_display_controls "Nets/*"               visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions"         visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -resolution 2.0 $::env(IMAGE_FILE)
