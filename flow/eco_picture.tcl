# ------------------------------------------------------------------
# eco_picture.tcl  Layout picture with the ECO's new cells marked
# ------------------------------------------------------------------

# openroad -gui flow/eco_picture.tcl, with DEF_FILE, START_CELLS (the
# import's list of start cells) and IMAGE_FILE set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

set start [dict create]
set channel [open $::env(START_CELLS)]
while {[gets $channel line] >= 0} {
    dict set start [lindex $line 0] 1
}
close $channel

# Every cell that the start lacks, fill aside
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        gui::highlight_inst [$inst getName] 1
        incr marked
    }
}
# An error would leave the window open, so the script ends itself
# and writes no picture
if {$marked == 0} {
    puts "eco_picture: no new cell in $::env(DEF_FILE)"
    exit 1
}
puts "ECO picture: $marked new cells marked"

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
