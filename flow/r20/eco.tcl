# ------------------------------------------------------------------
# eco.tcl  Release 1.0's post-route repair with a wider setup margin
# ------------------------------------------------------------------

# Estimates before routing read the long crossbar wires from the
# spine to the far banks up to 0.8 ns short, so drivers there stay
# at the smallest size (an inv_1 on 190 to 320 fF). The repair on
# extracted parasitics takes a margin of ECO_SETUP_MARGIN instead of
# release 1.0's 0.03 ns, so that it sizes those drivers up. The
# repair command is wrapped because flow/eco.tcl, which release 1.0
# must keep, sets its margin in place.
rename repair_timing repair_timing_with_fixed_margin
proc repair_timing {args} {
    set index [lsearch -exact $args -setup_margin]
    if {$index >= 0} {
        lset args [expr {$index + 1}] $::env(ECO_SETUP_MARGIN)
    }
    repair_timing_with_fixed_margin {*}$args
}

source flow/eco.tcl
