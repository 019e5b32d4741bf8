# ------------------------------------------------------------------
# test_logic.sdc  Release 3.1 observation flops and clamp test bits
# ------------------------------------------------------------------

# Sourced after sorata_fft.sdc by each release 3.1 mode. The test
# flops sit below test gates, clock gates whose functional enable is
# test_mode itself, behind repeaters of even sense at most. In shift
# and capture test_mode is 1, so the gates are open and the flops
# are timed at 25 MHz like every other flop. The flow leaves
# test_mode free and times them at the functional period.

# Net above a chain of repeaters of even sense. Placement buffers
# test_mode with inverter pairs too.
proc test_logic_source {net} {
    set inverted 0
    set found    $net
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set kind [get_property $cell ref_name]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $kind]} {
            break
        }
        if {[string match sg13g2_inv* $kind]} {
            set inverted [expr {!$inverted}]
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        if {!$inverted} {
            set found $net
        }
    }
    return $found
}

set test_flops {}
foreach gate [get_cells -filter "ref_name =~ sg13g2_slgcp_*" *] {
    set enable [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]]
    set port   [get_ports -quiet -of_objects [test_logic_source $enable]]
    if {[llength $port] != 1 || [get_full_name $port] ne "test_mode"} {
        continue
    }
    set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set kind [get_property $cell ref_name]
                if {[regexp {^sg13g2_(buf|inv|dlygate)} $kind]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } elseif {[string match sg13g2_*df* $kind]} {
                    lappend test_flops $cell
                }
            }
        }
        set nets $next
    }
}
if {[llength $test_flops] == 0} {
    error "test_logic.sdc: no flops found below a clock gate enabled by test_mode"
}

if {$sdc_mode in {func swoff}} {
    # With test_mode at 0 every test gate is closed, so the test flops
    # are never clocked and capture nothing. Their D pins are taken as
    # constant, so that the logic in front of them does not stand as
    # unconstrained endpoints. The value stands at each D pin alone.
    set_case_analysis 0 [get_pins -of_objects $test_flops -filter "lib_pin_name == D"]
    # For the same reason each test flop holds its value. Its output
    # feeds the next flop's scan input, which shift alone selects, and
    # a clamp test bit's also feeds its clamp enable, where test_mode
    # at 0 masks it, so any fixed value serves.
    set_case_analysis 0 [get_pins -of_objects $test_flops -filter "direction == output"]
}

if {$sdc_mode eq "flow"} {
    # test_mode is the only input of a test gate's enable, and the flow
    # leaves it free with no delay. It takes a zero delay on hclk, so
    # that those gating checks are timed, on dsp_clk within the
    # crossing's 9.4 ns. On dsp_clk instead, the hclk output pwr_req,
    # which test_mode holds at 1 in test, would fall behind that bound
    # with its 10 ns of output delay.
    set_input_delay {*}$hclk_outside 0.0 [get_ports test_mode]
}
