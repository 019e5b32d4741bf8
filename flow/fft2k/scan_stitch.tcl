# ------------------------------------------------------------------
# scan_stitch.tcl  Release 3.0's stitching, first stages found by name
# ------------------------------------------------------------------

# Release 3.0's stitching keeps a synchronizer's first stage off each
# chain's end, and finds such a flop by where its data and reset come
# from. It missed the first stage of u_sw.u_reset_sync, whose data is
# the constant net shared with the macros' delay pins and whose reset
# comes through the stream stop, and on the 2K layout of the handshake
# mend that flop ended chain 9, against sign-off's rule that a
# synchronizer's first stage feeds one flop of its own clock alone. In
# the RTL every first stage is the register meta of sfft_sync or
# sfft_reset_sync, so that name now marks one too. The 3.0 script stays
# as it is, and runs here with that test added to its first_stage.
proc named_first_stage {inst} {
    return [regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

set channel [open flow/r30/scan_stitch.tcl]
set text [read $channel]
close $channel
set line "proc first_stage {inst clock_of timer_name async_ports} {\n"
set at [string first $line $text]
if {$at < 0 || [string first $line $text [expr {$at + 1}]] >= 0} {
    error "scan_stitch: first_stage is not defined once in flow/r30/scan_stitch.tcl"
}
set test "    if {\[named_first_stage \$inst\]} {\n        return 1\n    }\n"
set at [expr {$at + [string length $line]}]
eval [string range $text 0 [expr {$at - 1}]]$test[string range $text $at end]
