# ------------------------------------------------------------------
# picture.tcl  Layout pictures with the used spares marked
# ------------------------------------------------------------------

# openroad -gui flow/r21/picture.tcl, with DEF_FILE, EDITS_FILE,
# IMAGE_FILE (whole die) and ZOOM_FILE (the rewired cells) set
source flow/r21/reconnect.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spares in the first highlight group, other rewired cells in the second
set names {}
set nets {}
foreach edit [dict get [r21::read_edits $::env(EDITS_FILE)] edits] {
    set pin [dict get $edit pin]
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {$name ni $names} {
        lappend names $name
    }
    set net [r21::find_net [dict get $edit to]]
    if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
    }
}
set box {}
foreach name $names {
    set inst [r21::find_inst $name]
    set group [expr {[regexp {\.u_spare\.} $name] ? 0 : 1}]
    gui::highlight_inst [$inst getName] $group
    set bounds [$inst getBBox]
    if {$box eq ""} {
        set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    } else {
        set box [list [expr {min([lindex $box 0], [$bounds xMin])}] [expr {min([lindex $box 1], [$bounds yMin])}] \
                      [expr {max([lindex $box 2], [$bounds xMax])}] [expr {max([lindex $box 3], [$bounds yMax])}]]
    }
}
puts "r21 picture: [llength $names] rewired cells marked"

# Cells, macros and regions, without the grid's wires
gui::set_display_controls "Nets/Power"           visible false
gui::set_display_controls "Nets/Ground"          visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions"         visible true

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
gui::set_display_controls "Nets/*" visible false
save_image -area $area -resolution 2.0 $::env(IMAGE_FILE)

# The rewired cells and their nets' new wires, 40 um around them
foreach net $nets {
    gui::highlight_net [$net getName] 2
}
set margin [expr {40 * $dbu}]
set zoom [list [expr {double([lindex $box 0] - $margin) / $dbu}] [expr {double([lindex $box 1] - $margin) / $dbu}] \
               [expr {double([lindex $box 2] + $margin) / $dbu}] [expr {double([lindex $box 3] + $margin) / $dbu}]]
# About 3,000 pixels along the longer side
set span [expr {max([lindex $zoom 2] - [lindex $zoom 0], [lindex $zoom 3] - [lindex $zoom 1])}]
save_image -area $zoom -resolution [expr {max(0.02, $span / 3000.0)}] $::env(ZOOM_FILE)
exit
