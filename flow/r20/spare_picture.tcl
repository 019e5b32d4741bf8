# ------------------------------------------------------------------
# spare_picture.tcl  Layout picture with the spare cells marked
# ------------------------------------------------------------------

# openroad -gui flow/r20/spare_picture.tcl, with DEF_FILE and
# IMAGE_FILE set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# Spare clusters in one colour and the revision ties in another
set marked [dict create spares 0 ties 0]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_sw|u_aon)\.g_spare\\?\[\d+\\?\]\.u_spare\.} $name]} {
        gui::highlight_inst $name 1
        dict incr marked spares
    } elseif {[regexp {\.g_bit\\?\[\d+\\?\]\.u_tie_(hi|lo)$} $name]} {
        gui::highlight_inst $name 3
        dict incr marked ties
    }
}
# An error would leave the window open, so the script ends itself
# and writes no picture
if {[dict get $marked spares] == 0} {
    puts "spare_picture: no spare cell in $::env(DEF_FILE)"
    exit 1
}
puts "Spare picture: [dict get $marked spares] spare cells and [dict get $marked ties] revision ties marked"

source flow/save_image.tcl
exit
