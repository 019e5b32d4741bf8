# ------------------------------------------------------------------
# cts.tcl  Spares locked again, then release 1.0's clock tree steps
# ------------------------------------------------------------------

source flow/r20/spares.tcl
lock_spares

# Routing took 60 ps off bank 3's SRAM clock advance on the first 2.0
# layout (0.690 ns slow, 0.300 ns fast against 0.7 and 0.3), so the
# advance step gets 100 ps and 60 ps of margin here. Release 1.0's
# script sets its own targets when it starts, and the trace replaces
# them as they are written, which leaves that script as it is.
trace add variable advance_target write {apply {{name index operation} {
    upvar 1 $name target
    set target [dict create slow 0.80 fast 0.36]
}}}
source flow/cts.tcl
trace remove variable advance_target write [lindex [trace info variable advance_target] 0 1]
