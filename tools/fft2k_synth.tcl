# ------------------------------------------------------------------
# fft2k_synth.tcl  gatesyn synthesis of sorata_fft_2k
# ------------------------------------------------------------------

# gatesyn tools/fft2k_synth.tcl THREADS OUT_DIR SDC RTL_FILES..
#
# Runs the full part's synthesis script with its top, macros and thread
# count replaced, so that both parts keep one set of settings and the
# full part's script stays as it is. A name found a different number of
# times means that script has changed, and the run stops.
set threads [lindex $argv 0]
set argv    [lrange $argv 1 end]

set handle [open [file join [file dirname [info script]] synth.tcl]]
set script [read $handle]
close $handle

foreach {from to count} [list sorata_fft           sorata_fft_2k               4 \
                              1024x32              512x32                      2 \
                              "set_thread_count 8" "set_thread_count $threads" 1] {
    set found [regexp -all -- $from $script]
    if {$found != $count} {
        error "fft2k_synth.tcl: '$from' found $found times in synth.tcl, not $count"
    }
    set script [string map [list $from $to] $script]
}

eval $script
