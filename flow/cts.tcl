# ------------------------------------------------------------------
# cts.tcl  Regions, SRAM clock advance and repair after the tree
# ------------------------------------------------------------------

# Tree buffers join the region of what they drive
source flow/domains.tcl
detailed_placement

# ==================================================================
# SRAM clock advance
# ==================================================================

# An SRAM reads in 7.3 to 7.6 ns at the slow corner and needs about
# 1 ns of hold on its inputs, so its clock must come before that of
# the registers beside it by 0.7 ns at slow and 0.3 ns at fast. The
# tree balances them instead, and the macros lie too far from the
# clock pin to be fed early. So each register beside a macro that
# lags too little is moved behind a delay cell on its leaf net, round
# by round. The targets carry 50 ps and 30 ps of margin.
set advance_target [dict create slow 0.75 fast 0.33]

proc clock_arrival {pin corner} {
    with_output_to_variable report {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(dsp_clk \^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
        error "cts: no dsp_clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc timer_pin {iterm} {
    return [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
}

source flow/beside.tcl
source flow/clusters.tcl

# Registers on the paths of the data ports, which leaves out clocks,
# resets and the test pins
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {dsp_clk hclk dsp_rst_n hresetn pwr_good scan_en test_mode}} {
        lappend data_inputs $port
    }
}
set port_registers [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
    dict set port_registers [get_full_name $cell] 1
}

set block [ord::get_db_block]
set pairs {}
set kept  {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_clock [timer_pin [$macro findITerm A_CLK]]
    set registers [registers_beside $macro]
    if {[llength $registers] == 0} {
        error "cts: no registers found beside [$macro getName]"
    }
    foreach register $registers {
        set pair [list $macro_clock [timer_pin [$register findITerm CLK]] [$register findITerm CLK]]
        if {[dict exists $port_registers [get_full_name [get_cells [$register getName]]]]} {
            lappend kept [$register getName]
        } else {
            lappend pairs $pair
        }
    }
}

# The scan stitch keeps these registers off the chain ends, so none
# of them should time a port.
if {[llength $kept] > 0} {
    error "cts: [llength $kept] registers beside a macro also time a port: [join [lrange $kept 0 9] {, }]"
}
puts "SRAM clock advance: [llength $pairs] registers beside the macros"

# A delay cell drives at most four clock pins, which keeps their slew
# under the sign-off's limit at the typical corner.
set lag_loads 4

estimate_parasitics -placement
for {set round 1} {$round <= 6} {incr round} {
    set lagging [dict create]
    set worst   [dict create slow 1e9 fast 1e9]
    foreach pair $pairs {
        lassign $pair macro_clock register_clock register_iterm
        foreach corner {slow fast} {
            set advance [expr {[clock_arrival $register_clock $corner] - [clock_arrival $macro_clock $corner]}]
            dict set worst $corner [expr {min([dict get $worst $corner], $advance)}]
            if {$advance < [dict get $advance_target $corner]} {
                dict set lagging [[$register_iterm getNet] getName] $register_iterm \
                    [concat [pin_location $register_iterm] [list $register_clock]]
            }
        }
    }
    puts [format "SRAM clock advance, round %d: least %.3f ns slow, %.3f ns fast, %d leaf nets short" \
              $round [dict get $worst slow] [dict get $worst fast] [dict size $lagging]]
    if {[dict size $lagging] == 0} {
        break
    }
    if {$round == 6} {
        error "cts: [dict size $lagging] leaf nets still short of the SRAM clock advance"
    }
    dict for {net loads} $lagging {
        foreach cluster [location_clusters [dict values $loads] $lag_loads] {
            set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
                           -load_pins [lmap item $cluster {lindex $item 2}] \
                           -buffer_name sram_lag -net_name sram_lag]
            set_dont_touch $delay
        }
    }
    source flow/domains.tcl
    detailed_placement
    estimate_parasitics -placement
}

# ==================================================================
# Repair against the tree
# ==================================================================

# Port budgets count from the mean arrival of the tree, so the
# constraints are read again now that it stands.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
repair_timing_helper

source flow/domains.tcl
detailed_placement
source flow/region_check.tcl

report_clock_latency -clocks {dsp_clk hclk}
report_worst_slack -min -digits 3

source flow/counts.tcl
report_counts "clock tree"

write_def $::env(RESULTS_DIR)/4_1_cts.def
