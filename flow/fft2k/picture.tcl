# ------------------------------------------------------------------
# picture.tcl  Layout or congestion picture of a 2K DEF
# ------------------------------------------------------------------

# openroad -gui flow/fft2k/picture.tcl, with DEF_FILE, IMAGE_FILE,
# BANK_MACRO and TABLE_MACRO set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$::env(BANK_MACRO).lef
read_lef $sram/lef/$::env(TABLE_MACRO).lef
read_def $::env(DEF_FILE)

# With CONGESTION=1 the viewer routes a placement globally, with the
# flow's tracks and reserves, and draws the use of each gcell's
# tracks over the cells
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
    source flow/tracks.tcl
    source flow/routing.tcl
    source flow/global_route_start.tcl
    global_route -congestion_iterations 30 -allow_congestion
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
}

source flow/save_image.tcl
exit
