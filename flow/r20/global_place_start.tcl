# ------------------------------------------------------------------
# global_place_start.tcl  Ties and trees, revision ties left apart
# ------------------------------------------------------------------

source flow/r20/spares.tcl
unlock_spares

# The tie step rebuilds every tie that drives a net, so each revision
# tie is taken off its bit for the step and put back after it. A
# shared tie would lose the pair's metal switch.
set bits [dict create]
dict for {bit pair} [revision_ties] {
    foreach kind {hi lo} {
        set output [tie_output [dict get $pair $kind]]
        if {[$output getNet] ne "NULL"} {
            dict set bits $output [$output getNet]
            $output disconnect
        }
    }
}

source flow/global_place_start.tcl

dict for {output net} $bits {
    $output connect $net
    $net setDoNotTouch 1
}
puts "Revision ties: [dict size $bits] bit nets kept apart from the tie step"
lock_spares
