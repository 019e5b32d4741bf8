# ------------------------------------------------------------------
# region_check.tcl  Region, supply and timing checks of a legal placement
# ------------------------------------------------------------------

source flow/connect_supplies.tcl

set block [ord::get_db_block]
set group [$block findGroup AON]
set strip [lindex [[$block findRegion AON] getBoundaries] 0]

# Every cell of the AON group lies in the strip and no other cell does
set misplaced 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set inside [expr {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]}]
    set outside [expr {[$box yMin] >= [$strip yMax] || [$box yMax] <= [$strip yMin]}]
    set member [expr {[$inst getGroup] eq $group}]
    if {($member && !$inside) || (!$member && !$outside)} {
        puts "Misplaced across the strip's edge: [$inst getName]"
        incr misplaced
    }
}
if {$misplaced > 0} {
    error "region_check: $misplaced cells on the wrong side of the AON strip edge"
}

connect_supplies
foreach name {VDD_SW VDD_AON VSS} {
    check_power_grid -net $name
}

# Slow-corner setup, in every mode that the session holds
report_checks -path_delay max -scenes [get_scenes *slow*] -group_path_count 2 -format end
report_worst_slack -max -digits 3
report_tns -max -digits 3
