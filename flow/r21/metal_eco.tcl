# ------------------------------------------------------------------
# metal_eco.tcl  Spare cells rewired on the routed 2.0 layout
# ------------------------------------------------------------------

source flow/eco_timing.tcl
source flow/overflow.tcl
source flow/r21/reconnect.tcl

set start_db $::env(R21_START_DB)
set fill_db  $::env(RESULTS_DIR)/6_1_fill.odb
file delete -force $fill_db

set_thread_count $::env(R21_THREADS)

# ==================================================================
# Start layout and its timing
# ==================================================================

eco::read_libraries
read_db $start_db
source $::env(PLATFORM_DIR)/setRC.tcl
eco::read_modes
eco::extract start
eco::write_figures $::env(REPORTS_DIR)/r21_timing_start.txt start [eco::figures start]

set block [ord::get_db_block]
set cells_before [r21::cells]

# Supply wiring and fill, which the change must leave as they are
proc shape_name {box} {
    if {![$box isVia]} {
        return [[$box getTechLayer] getName]
    }
    if {[$box getTechVia] ne "NULL"} {
        return [[$box getTechVia] getName]
    }
    return [[$box getBlockVia] getName]
}

proc supply_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                lappend shapes [list [$net getName] [shape_name $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach fill [[ord::get_db_block] getFills] {
        set rect [$fill getRect]
        lappend shapes [list fill [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return [lsort $shapes]
}
set supply_before [supply_shapes]

# ==================================================================
# Edits
# ==================================================================

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set result [r21::apply [r21::read_edits $::env(R21_EDITS)]]

# Only the nets whose pins changed lose their wires
set rerouted 0
foreach name [dict get $result nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "r21: [llength [dict get $result nets]] nets changed, $rerouted of them had wires"

# ==================================================================
# Routing
# ==================================================================

set congestion_file $::env(REPORTS_DIR)/congestion_r21.rpt
file delete -force $congestion_file
clear_overflow_markers
global_route -end_incremental -congestion_report_file $congestion_file
stop_on_overflow $congestion_file

# The signal layers of the 2.0 route, which stop at Metal5
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    error "r21: the flow routes up to $::env(MAX_ROUTING_LAYER), and the change may use Metal5 at most"
}
set drc_file $::env(REPORTS_DIR)/r21_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_file \
    -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1

# A diode would be a new cell, so an antenna violation stops the stage
# and calls for another route of the net in the edit list.
if {[check_antennas]} {
    error "r21: antenna violations after routing, and a metal-only change can add no diode"
}
if {![design_is_routed]} {
    error "r21: nets are left unrouted"
}
eco::check_router_clean $drc_file

# ==================================================================
# Checks and results
# ==================================================================

r21::compare_cells $cells_before [r21::cells]
set supply_after [supply_shapes]
if {$supply_after ne $supply_before} {
    error "r21: the supply wiring or the fill changed"
}
puts "r21: supply wiring and fill unchanged ([llength $supply_after] shapes)"

write_db $fill_db

eco::extract final
eco::write_figures $::env(REPORTS_DIR)/r21_timing_final.txt final [eco::figures final]
