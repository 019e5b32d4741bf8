# ------------------------------------------------------------------
# checks.tcl  Constraints, macros and supplies of the placed design
# ------------------------------------------------------------------

source flow/geometry.tcl
source flow/connect_supplies.tcl

set faults {}

# ==================================================================
# Constraints
# ==================================================================

utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set report [utl::redirectStringEnd]
puts $report
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $report -> count]} {
    lappend faults "$count unconstrained endpoints"
}

# A query that matches nothing only warns, so the constraints are
# read again and every such warning counts.
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC)
set report [utl::redirectStringEnd]
set unmatched [regexp -all -line {not found} $report]
if {$unmatched > 0} {
    puts $report
    lappend faults "$unmatched constraint objects match nothing"
}

# ==================================================================
# Macros
# ==================================================================

# Inside the core, on the manufacturing grid, apart from each other,
# and facing their rib, upright above it and mirrored below it.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [concat $banks $tables]
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [to_dbu $core_lx] || [$box yMin] < [to_dbu $core_ly]
        || [$box xMax] > [to_dbu $core_ux] || [$box yMax] > [to_dbu $core_uy]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is not fixed"
    }
    set row [lsearch -exact [lmap y_um $row_y {to_dbu $y_um}] [$box yMin]]
    set planned [expr {$row % 2 ? "R0" : "MX"}]
    if {$row < 0 || [$inst getOrient] ne $planned} {
        lappend faults "$name stands at [$box yMin] in [$inst getOrient], off its planned row"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}

# ==================================================================
# Supplies
# ==================================================================

connect_supplies
foreach name {VDD_SW VDD_AON VSS} {
    if {[catch {check_power_grid -net $name -floorplanning} message]} {
        lappend faults "$name grid: $message"
    }
}

if {[llength $faults] > 0} {
    error "checks: [join $faults {; }]"
}
puts "Checks: constraints, macros and supplies pass"
