# ------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of sorata_fft at the slow corner
# ------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 8

# ==================================================================
# Libraries
# ==================================================================

# The first Liberty sets the units, so the macros come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the library's wire load model is used,
# which more than doubles a large block.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan flops come from the flow's swap, clock gates and clamps only
# from the RTL's wrappers, and delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate*
              sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ==================================================================
# Design
# ==================================================================

# Registers pair one to one with the RTL, none holds its complement,
# and the clock gates and clamp gates stay as instantiated.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

read_rtl -top sorata_fft $rtl_files
link_design sorata_fft

read_sdc -read_dir /opt/signoff $sdc_file

# ==================================================================
# Synthesis
# ==================================================================

synthesize -stages $out_dir/stages

report_checks -path_count 5
report_wns
report_tns
report_cell_usage -flat
report_design_area

write_netlist -flat $out_dir/sorata_fft.v
