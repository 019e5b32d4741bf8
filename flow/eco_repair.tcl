# ------------------------------------------------------------------
# eco_repair.tcl  Timing repair of the imported ECO in every mode
# ------------------------------------------------------------------

source flow/eco_timing.tcl
source flow/connect_supplies.tcl

set source_db $::env(RESULTS_DIR)/5_3_eco_import.odb
set route_db  $::env(RESULTS_DIR)/5_route.odb
set route_sdc $::env(RESULTS_DIR)/5_route.sdc
set folder    $::env(OBJECTS_DIR)/eco
file delete -force $route_db $route_sdc

eco::read_libraries
read_db $source_db
source $::env(PLATFORM_DIR)/setRC.tcl
eco::read_modes
eco::extract import
eco::write_figures $::env(REPORTS_DIR)/eco_timing_import.txt import [eco::figures import]

set block [ord::get_db_block]

# Start cells of 1.0, as the import found them
set start_cells [dict create]
set channel [open $folder/start_cells.txt]
while {[gets $channel line] >= 0} {
    dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $channel

# ==================================================================
# Repair
# ==================================================================

# Start cells are held under dont_touch, so that the repair neither
# sizes nor removes them and works with new buffers and the new cells
# alone.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [eco::net_pins]

global_route -start_incremental

# Limits first, then setup and hold with a small margin for the
# difference between this extraction and sign-off's
set no_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_design
repair_timing -setup -setup_margin 0.03 {*}$no_moves
repair_timing -hold -hold_margin 0.03 {*}$no_moves

foreach inst $held {
    $inst setDoNotTouch 0
}

# Repair may still shift cells to make room. Every cell that stood
# before it goes back to its legal place, so that only the repair's
# own cells are legalized.
set put_back 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        set location [lindex [dict get $cells_before $name] 1]
        if {$location ne [$inst getLocation]} {
            $inst setLocation {*}$location
            incr put_back
        }
    }
}
puts "ECO repair: $put_back cells put back where they stood"

# ==================================================================
# Legalization of the repair's cells
# ==================================================================

# The flow's region rules give the repair's buffers their region. A
# start cell keeps its region and place, even where the edits changed
# what it drives, since a cell of AON that now feeds only SW is still
# correct there.
set aon [$block findGroup AON]
set start_state [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_state [$inst getName] [list [expr {[$inst getGroup] eq $aon}] [$inst getLocation]]
    }
}
source flow/domains.tcl
set kept 0
dict for {name state} $start_state {
    set inst [$block findInst $name]
    lassign $state member location
    if {$member != ([$inst getGroup] eq $aon) || $location ne [$inst getLocation]} {
        if {$member} {
            $aon addInst $inst
        } else {
            $aon removeInst $inst
        }
        $inst setLocation {*}$location
        puts "ECO repair: $name kept in its start region"
        incr kept
    }
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
source flow/region_check.tcl

# No start cell may move, change its cell or go
set resized {}
set moved {}
dict for {name place} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[dict exists $cells_before $name]} {
            error "eco: start cell $name was removed by the repair"
        }
        continue
    }
    lassign $place master x y
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[list $x $y] ne [$inst getLocation]} {
        lappend moved $inst
    }
}
if {[llength $resized] > 0 || [llength $moved] > 0} {
    error "eco: the repair resized [llength $resized] and moved [llength $moved] start cells:\
           [join [lrange [concat $resized [lmap inst $moved {$inst getName}]] 0 9] {, }]"
}

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr added
    }
}

# ==================================================================
# Routing, fill and results
# ==================================================================

set rerouted [eco::route_touched $nets_before repair]

filler_placement $::env(FILL_CELLS)
check_placement
connect_supplies

write_db $route_db
read_sdc -mode flow constraints/flow.sdc
set_mode flow
write_sdc $route_sdc

eco::extract final
eco::write_figures $::env(REPORTS_DIR)/eco_timing_final.txt final [eco::figures final]

set channel [open $::env(REPORTS_DIR)/eco_repair.txt w]
puts $channel [format "%-28s %6d" "Repair cells added" $added]
puts $channel [format "%-28s %6d" "Start cells resized" [llength $resized]]
puts $channel [format "%-28s %6d" "Start cells moved" [llength $moved]]
puts $channel [format "%-28s %6d" "Cells put back after repair" $put_back]
puts $channel [format "%-28s %6d" "Nets rerouted" $rerouted]
close $channel
puts "ECO repair: $added cells added, $rerouted nets rerouted"
