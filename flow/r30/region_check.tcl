# ------------------------------------------------------------------
# region_check.tcl  Regions, supplies and clamped crossings of a layout
# ------------------------------------------------------------------

# Run by the layout tool with ODB_FILE and REPORT_FILE set. With VDD_SW
# off, a cell on that rail holds an unknown output, so no port and no
# cell on VDD_AON may take one, except a clamp of the RTL on a net that
# the RTL itself carries from SW. Every finding goes to the report,
# and any fault ends the run with an error.
read_db $::env(ODB_FILE)
source flow/r30/spares.tcl

set block  [ord::get_db_block]
set group  [$block findGroup AON]
set strip  [lindex [[$block findRegion AON] getBoundaries] 0]
set faults {}

proc supply_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER"} {
            return [expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
        }
    }
    return ""
}

# ==================================================================
# Regions and supplies
# ==================================================================

set counts [dict create VDD_AON 0 VDD_SW 0]
foreach inst [$block getInsts] {
    set supply [supply_of $inst]
    if {$supply eq ""} {
        continue
    }
    set name   [$inst getName]
    set box    [$inst getBBox]
    set inside [expr {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]}]
    set member [expr {[$inst getGroup] eq $group}]
    set logic  [llength [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]

    if {$logic && $member != $inside} {
        lappend faults "$name: [expr {$member ? "in the AON group outside" : "outside the AON group inside"}] the strip"
    }
    if {$supply ne [expr {$inside ? "VDD_AON" : "VDD_SW"}]} {
        lappend faults "$name: on $supply [expr {$inside ? "inside" : "outside"}] the strip"
    }
    if {([string match u_aon.* $name] && $supply ne "VDD_AON") || ([string match u_sw.* $name] && $supply ne "VDD_SW")} {
        lappend faults "$name: on $supply"
    }
    if {[dict exists $counts $supply]} {
        dict incr counts $supply
    }
}

# ==================================================================
# Crossings from VDD_SW
# ==================================================================

set crossings 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [supply_of [$driver getInst]] ne "VDD_SW"} {
        continue
    }
    set source [[$driver getInst] getName]
    foreach bterm [$net getBTerms] {
        lappend faults "port [$bterm getName]: driven by $source on VDD_SW"
    }
    set origin [rtl_driver $net]
    set carried [expr {$origin ne "NULL" && [string match u_sw.* [$origin getName]]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[supply_of $load] ne "VDD_AON"} {
            continue
        }
        if {$carried && [string match u_aon.* [$load getName]]} {
            incr crossings
        } else {
            lappend faults "[$load getName]/[[$iterm getMTerm] getName]: on VDD_AON, driven by $source on VDD_SW"
        }
    }
}

set channel [open $::env(REPORT_FILE) w]
puts $channel "Regions and supplies of [file tail $::env(ODB_FILE)]"
puts $channel ""
puts $channel [format "%-34s %d" "Cells on VDD_AON" [dict get $counts VDD_AON]]
puts $channel [format "%-34s %d" "Cells on VDD_SW" [dict get $counts VDD_SW]]
puts $channel [format "%-34s %d" "Clamp inputs from VDD_SW" $crossings]
puts $channel [format "%-34s %d" "Faults" [llength $faults]]
foreach fault $faults {
    puts $channel "  $fault"
}
close $channel

if {[llength $faults] > 0} {
    error "region_check: [llength $faults] faults, see $::env(REPORT_FILE)"
}
