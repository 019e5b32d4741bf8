# ------------------------------------------------------------------
# spares.sdc  Release 3.0 spare flops behind tied clock gates
# ------------------------------------------------------------------

# Sourced after sorata_fft.sdc by each release 3.0 mode. Every spare
# flop sits behind a clock gate whose enable is tied low in the base,
# and scan_en on the gate's test enable opens it for shift.
set spare_gates [get_cells -regexp -filter "ref_name == sg13g2_slgcp_1" \
                     {u_(sw|aon)\.g_(dsp_)?spare\[[0-9]+\]\.u_spare\.u_gate\.u_cell}]
set spare_flops [get_cells -regexp -filter "ref_name =~ sg13g2_*dfrbpq*" \
                     {u_(sw|aon)\.g_(dsp_)?spare\[[0-9]+\]\.u_spare\..*}]
if {[llength $spare_gates] == 0 || [llength $spare_flops] == 0} {
    error "spares.sdc: no spare clock gates or spare flops found"
}

if {$sdc_mode in {shift flow}} {
    # The timer stops a gate's clock on a constant enable whatever its
    # test enable holds. The tied enables are taken as 1 where scan_en
    # opens the gates, so that the spare flops are timed and repaired on
    # their chains like every other flop.
    set_case_analysis 1 [get_pins -of_objects $spare_gates -filter "name == GATE"]
} else {
    # With scan_en at 0 the spare flops are never clocked and hold their
    # value. Each output feeds only the next flop's scan input, which
    # shift alone selects, so any fixed value serves.
    set_case_analysis 0 [get_pins -of_objects $spare_flops -filter "direction == output"]
}
