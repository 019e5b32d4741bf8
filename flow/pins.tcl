# ------------------------------------------------------------------
# pins.tcl  Signal pins on the south edge in the neighbor's order
# ------------------------------------------------------------------

# West to east, each bus from bit 0 up
set pin_order {
    rx_samp_data rx_samp_valid rx_samp_ready
    rx_tone_data rx_tone_valid rx_tone_ready
    tx_tone_data tx_tone_valid tx_tone_ready
    tx_samp_data tx_samp_valid tx_samp_ready
    dsp_clk dsp_rst_n
    hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hrdata hreadyout hresp
    test_mode scan_en scan_in scan_out
    pwr_req pwr_good
}

set bits {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {![regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> base index]} {
        error "pins: unexpected port name $name"
    }
    set group [lsearch -exact $pin_order $base]
    if {$group < 0} {
        error "pins: port $name has no place in the pin order"
    }
    lappend bits [list $group [expr {$index eq "" ? 0 : $index}] $name]
}
set bits [lsort -integer -index 1 $bits]
set bits [lsort -integer -index 0 $bits]

# Neighbouring pins alternate between the two vertical layers and
# stand six tracks apart, so that each layer has a pin every twelfth
# track. Each output also has its clamp and port buffer in the strip,
# and at four tracks the strip's vertical tracks overflowed under the
# transmit samples. The whole band is centered under the spine.
# With only the stream pins centered, the bus, test and power pins
# all lay east of the spine, and about 290 wires ran east along the
# strip past its corner, where global routing overflowed.
set track      0.48
set pitch      [expr {6 * $track}]
set pin_layers {Metal2 Metal4}
set band       [expr {$pitch * ([llength $bits] - 1)}]
set pin_x      [expr {round(($spine_lx + $spine_ux - $band) / 2 / $track) * $track}]
if {$pin_x < $core_lx || $pin_x + $band > $core_ux} {
    error "pins: a band of [format %.1f $band] um from x [format %.1f $pin_x] does not fit the south edge"
}

# A pin is 1 um long and reaches the edge from inside the die
set index 0
foreach bit $bits {
    place_pin -pin_name [lindex $bit 2] -layer [lindex $pin_layers [expr {$index % 2}]] \
        -location [list $pin_x [expr {$die_ly + 0.5}]] -pin_size {0.2 1.0}
    set pin_x [expr {$pin_x + $pitch}]
    incr index
}

puts [format "Pins: %d on the south edge from x %.2f to %.2f um, %.2f um apart on %s" \
          [llength $bits] [expr {$pin_x - $pitch - $band}] [expr {$pin_x - $pitch}] $pitch [join $pin_layers " and "]]
