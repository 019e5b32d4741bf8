# ------------------------------------------------------------------
# netlist_def.tcl  Unplaced DEF of a netlist, edits applied
# ------------------------------------------------------------------

# NETLIST_FILE and DEF_FILE, with EDITS_FILE to rewire the netlist
# first. The outline is the die of release 1.0. No cell is placed,
# since the netlist checks read connections alone.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

read_verilog $::env(NETLIST_FILE)
link_design sorata_fft

initialize_floorplan -die_area {0 0 3762.24 2362.5} -core_area {10.08 10.08 3752.16 2352.42} -site CoreSite

if {[info exists ::env(EDITS_FILE)] && $::env(EDITS_FILE) ne ""} {
    source flow/r21/reconnect.tcl
    set cells_before [r21::cells]
    r21::apply [r21::read_edits $::env(EDITS_FILE)]
    r21::compare_cells $cells_before [r21::cells]
}

write_def $::env(DEF_FILE)
exit
