# ------------------------------------------------------------------
# sorata_fft.sdc  Constraints of all modes, by clock and interface
# ------------------------------------------------------------------

# Set by func.sdc, swoff.sdc, shift.sdc, capture.sdc or flow.sdc
if {![info exists sdc_mode] || $sdc_mode ni {func swoff shift capture flow}} {
    error "sorata_fft.sdc: set sdc_mode to func, swoff, shift, capture or flow before sourcing"
}

# ==================================================================
# Clocks
# ==================================================================

# Shift and capture both run from the tester at 25 MHz
if {$sdc_mode in {shift capture}} {
    set dsp_period  40.0
    set hclk_period 40.0
} else {
    set dsp_period  9.4354
    set hclk_period 20.0
}

create_clock -name dsp_clk -period $dsp_period  [get_ports dsp_clk]
create_clock -name hclk    -period $hclk_period [get_ports hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ==================================================================
# Mode
# ==================================================================

# test_mode is static and scan_en is held for the whole capture or
# shift, so each sign-off mode fixes both. The flow leaves them free
# so that repair sees the functional and the shift paths at once.
switch $sdc_mode {
    func -
    swoff {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Clamps closed while SW is off. The clamps are the AND gates of the
# clamp wrappers in the AON strip. Of each gate's two inputs, the
# enable is the one whose source, behind any buffers or inverters,
# feeds the most clamps. The query holds after synthesis and after
# repair has buffered the enable nets.
if {$sdc_mode eq "swoff"} {
    set clamp_cells [get_cells -filter "ref_name =~ sg13g2_and2_*" *clamp*]
    if {[llength $clamp_cells] == 0} {
        error "sorata_fft.sdc: no clamp cells found"
    }
    set clamp_inputs {}
    set reach [dict create]
    foreach cell $clamp_cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set net    [get_nets -of_objects $pin]
            set driver [get_pins -of_objects $net -filter "direction == output"]
            while {[llength $driver] == 1} {
                set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
                if {[llength $inputs] != 1} {
                    break
                }
                set net    [get_nets -of_objects $inputs]
                set driver [get_pins -of_objects $net -filter "direction == output"]
            }
            set source [expr {[llength $driver] == 1 ? [get_full_name $driver] : [get_full_name $net]}]
            lappend clamp_inputs [list $cell $pin $source]
            dict incr reach $source
        }
    }
    set enables [dict create]
    foreach input $clamp_inputs {
        lassign $input cell pin source
        set name [get_full_name $cell]
        if {![dict exists $enables $name]
            || [dict get $reach $source] > [dict get $reach [lindex [dict get $enables $name] 1]]} {
            dict set enables $name [list $pin $source]
        }
    }
    set enable_pins [lmap {name choice} $enables {lindex $choice 0}]

    # SW is powered down, so every clamp is closed and holds its net at 0
    set_case_analysis 0 $enable_pins
}

# ==================================================================
# Port drivers and loads
# ==================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {h* pwr_*}]

source /opt/signoff/sdc.tcl

set dsp_outside  [at_mean_arrival dsp_clk]
set hclk_outside [at_mean_arrival hclk]

# ==================================================================
# dsp_clk: streams
# ==================================================================

set stream_inputs [get_ports {rx_samp_data* rx_samp_valid rx_tone_ready
                              tx_tone_data* tx_tone_valid tx_samp_ready}]
set stream_outputs [get_ports {rx_samp_ready rx_tone_data* rx_tone_valid
                               tx_tone_ready tx_samp_data* tx_samp_valid}]

# The neighbor abuts on the south edge. In shift and capture the
# tester holds every functional port to its own 10 ns budget.
if {$sdc_mode in {shift capture}} {
    set stream_delay 10.0
} else {
    set stream_delay 3.8
}

set_input_delay  {*}$dsp_outside -max $stream_delay $stream_inputs
set_input_delay  {*}$dsp_outside -min 0.0           $stream_inputs
set_output_delay {*}$dsp_outside -max $stream_delay $stream_outputs
set_output_delay {*}$dsp_outside -min 0.0           $stream_outputs

# ==================================================================
# hclk: AHB-Lite and power request
# ==================================================================

# hresetn is released by the bus system's own reset synchronizer on an
# hclk edge, as AHB-Lite defines it, so its release is timed like any
# bus input: recovery and removal at every AON flop it clears, against
# the bus budget.
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp pwr_req}]

set_input_delay  {*}$hclk_outside -max 10.0 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0  $ahb_inputs
set_output_delay {*}$hclk_outside -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0  $ahb_outputs

# ==================================================================
# Scan
# ==================================================================

# Chains 0 to 13 hold the SW flops and chain 15 the AON flops on
# dsp_clk. Chain 14 holds the AON flops on hclk. Each scan port gets
# a quarter of its chain's period.
set dsp_scan  [expr {0.25 * $dsp_period}]
set hclk_scan [expr {0.25 * $hclk_period}]

set dsp_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[15]}]
set dsp_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                              scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[15]}]
set hclk_scan_in  [get_ports {scan_in[14]}]
set hclk_scan_out [get_ports {scan_out[14]}]

set_input_delay  {*}$dsp_outside  -max $dsp_scan  $dsp_scan_in
set_input_delay  {*}$dsp_outside  -min 0.0        $dsp_scan_in
set_input_delay  {*}$hclk_outside -max $hclk_scan $hclk_scan_in
set_input_delay  {*}$hclk_outside -min 0.0        $hclk_scan_in
set_output_delay {*}$dsp_outside  -max $dsp_scan  $dsp_scan_out
set_output_delay {*}$dsp_outside  -min 0.0        $dsp_scan_out
set_output_delay {*}$hclk_outside -max $hclk_scan $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0.0        $hclk_scan_out

# scan_en also reaches the hclk chains, where the crossing bound
# below holds it.
set_input_delay {*}$dsp_outside -max $dsp_scan [get_ports scan_en]
set_input_delay {*}$dsp_outside -min 0.0       [get_ports scan_en]

# test_mode is static, so only the tester's budget in shift and
# capture is given. Left without a delay elsewhere, its paths are not
# timed.
if {$sdc_mode in {shift capture}} {
    set_input_delay {*}$dsp_outside -max 10.0 [get_ports test_mode]
    set_input_delay {*}$dsp_outside -min 0.0  [get_ports test_mode]
}

# ==================================================================
# Asynchronous inputs
# ==================================================================

# dsp_rst_n asserts asynchronously and is released through reset
# synchronizers. pwr_good is synchronized on hclk, while its raw fall
# closes the clamps at once. Each gets a zero delay on the clock that
# samples it, so that its paths are timed, and a bound in place of a
# budget.
set_input_delay {*}$dsp_outside  0.0 [get_ports dsp_rst_n]
set_input_delay {*}$hclk_outside 0.0 [get_ports pwr_good]

set async_inputs [get_ports {dsp_rst_n pwr_good}]

# Only the wire delay of an asynchronous input is bounded
set_max_delay 9.4 -from $async_inputs
# No hold check on asynchronous inputs, for the same reason
set_false_path -hold -from $async_inputs

# ==================================================================
# Clock crossings
# ==================================================================

# dsp_clk and hclk are asynchronous. Every crossing passes a two-flop
# synchronizer, or a handshake whose data stays stable while its
# request crosses, so only the data path is bounded, within one
# dsp_clk period.
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks hclk]
set_max_delay 9.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks dsp_clk]
# No hold check across the asynchronous clocks, for the same reason
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks dsp_clk]
