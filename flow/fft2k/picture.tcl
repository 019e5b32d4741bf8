# ------------------------------------------------------------------
# picture.tcl  Layout picture of a placed or routed 2K DEF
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

source flow/save_image.tcl
exit
