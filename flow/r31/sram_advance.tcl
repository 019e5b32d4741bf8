# ------------------------------------------------------------------
# sram_advance.tcl  SRAM clock advance mended on extraction
# ------------------------------------------------------------------

# The tree's own advance loop works on placement estimates, which
# overstate the advance by about a third on this layout, and counts
# only the registers wired to a macro through repeaters. The clock
# report takes the mean over every register that reaches a macro pin
# through logic, on extracted wires, and on the first 3.1 release
# layout banks 8 and 9 fell 20 ps short of it. So the advance is
# measured here as the report measures it, and the earliest launch
# registers of a short macro are moved behind delay cells. Read
# capture registers are left alone, since delaying them would bring
# hold buffers onto the read data path.

namespace eval sram_advance {
    variable targets   [dict create slow 0.75 fast 0.33]
    variable scenes    [dict create slow slow fast fast]
    variable lag_cell  sg13g2_dlygate4sd1_1
    variable lag_loads 4

    # Setup slack a register's output keeps before it may be delayed
    variable slack_floor 0.6
}

proc sram_advance::late {pin corner} {
    set scene [dict get $sram_advance::scenes $corner]
    with_output_to_variable report {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp {\(dsp_clk \^\) r [-\d.]+:([-\d.]+)} $report -> late]} {
        error "sram_advance: no dsp_clk arrival at [get_full_name $pin]"
    }
    return $late
}

proc sram_advance::clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "sram_advance: no clock pin on [get_full_name $cell]"
}

# Registers and macros as the clock report sorts them
proc sram_advance::sort_cells {} {
    variable registers [dict create]
    variable sequential [dict create]
    foreach cell [all_registers -cells] {
        dict set sequential [get_full_name $cell] 1
        if {![get_property $cell is_macro]} {
            dict set registers [get_full_name $cell] $cell
        }
    }
    variable macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
            dict set sequential [$inst getName] 1
        }
    }
}

# Registers reached from the pins through logic alone, toward the
# drivers (output) or toward the loads (input)
proc sram_advance::walk {pins direction} {
    variable registers
    variable sequential
    set other [expr {$direction eq "output" ? "input" : "output"}]
    set found {}
    set seen {}
    set pending $pins
    while {[llength $pending] > 0} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach next [get_pins -quiet -of_objects $net -filter "direction==$direction"] {
            set cell [get_cells -of_objects $next]
            set name [get_full_name $cell]
            if {[dict exists $registers $name]} {
                dict set found $name $cell
            } elseif {![dict exists $sequential $name]} {
                    lappend pending {*}[get_pins -of_objects $cell -filter "direction==$other"]
            }
        }
    }
    return $found
}

# Mean register arrival less the macro's latest functional clock pin,
# and the launch registers with their arrivals, at one corner
proc sram_advance::measure {macro corner} {
    set launch [walk [get_pins -quiet "$macro/*_ADDR* $macro/*_DIN*"] output]
    set capture [walk [get_pins -quiet "$macro/*_DOUT*"] input]
    set beside [dict merge $launch $capture]
    set total 0.0
    set arrivals [dict create]
    dict for {name cell} $beside {
        set time [late [clock_pin $cell] $corner]
        set total [expr {$total + $time}]
        if {[dict exists $launch $name]} {
            dict set arrivals $name $time
        }
    }
    set macro_clock -1e9
    foreach pin [get_pins "$macro/*CLK"] {
        if {![string match "*BIST*" [get_full_name $pin]]} {
            set macro_clock [expr {max($macro_clock, [late $pin $corner])}]
        }
    }
    return [list [expr {$total / [dict size $beside] - $macro_clock}] $arrivals]
}

proc sram_advance::short_macros {} {
    set short {}
    foreach name $sram_advance::macros {
        set figures {}
        set miss 0
        foreach corner {slow fast} {
            lassign [measure $name $corner] advance
            lappend figures [format "%.3f" $advance]
            if {$advance < [dict get $sram_advance::targets $corner]} {
                set miss 1
            }
        }
        puts "SRAM clock advance on extraction: $name [join $figures { ns slow, }] ns fast[expr {$miss ? ", short" : ""}]"
        if {$miss} {
            lappend short $name
        }
    }
    return $short
}

# Delay cells in front of the earliest launch registers of each short
# macro, a few clock pins of one net at a time, round by round
proc mend_sram_advance {} {
    sram_advance::sort_cells
    set added 0
    set lagged [dict create]
    for {set round 1} {$round <= 4} {incr round} {
        set short [sram_advance::short_macros]
        if {$short eq {}} {
            break
        }
        foreach macro $short {
            lassign [sram_advance::measure $macro slow] advance arrivals
            set order [lsort -real -stride 2 -index 1 $arrivals]
            set groups [dict create]
            set taken 0
            foreach {name time} $order {
                if {[dict exists $lagged $name]} {
                    continue
                }
                set cell [get_cells $name]
                set slack [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max]
                if {$slack < $sram_advance::slack_floor} {
                    continue
                }
                set pin [sram_advance::clock_pin $cell]
                dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
                dict set lagged $name 1
                if {[incr taken] >= 16} {
                    break
                }
            }
            dict for {net pins} $groups {
                for {set first 0} {$first < [llength $pins]} {incr first $sram_advance::lag_loads} {
                    set loads [lrange $pins $first [expr {$first + $sram_advance::lag_loads - 1}]]
                    set delay [insert_buffer -buffer_cell $sram_advance::lag_cell -load_pins $loads \
                                   -buffer_name sram_advance -net_name sram_advance]
                    set_dont_touch $delay
                    incr added
                }
            }
        }
    }
    set short [sram_advance::short_macros]
    puts "SRAM clock advance on extraction: $added delay cells added, [llength $short] macros still short"
}
