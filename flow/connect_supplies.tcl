# ------------------------------------------------------------------
# connect_supplies.tcl  Supply pins joined to their region's rails
# ------------------------------------------------------------------

# A rule with -region can leave cells on the first rule's supply
# without an error, so every supply pin is set by location: inside
# the AON strip on VDD_AON, elsewhere on VDD_SW, ground on VSS. An
# unplaced cell goes by its region group. Returns the counts.
proc connect_supplies {} {
    set block   [ord::get_db_block]
    set region  [$block findRegion AON]
    set strip   [lindex [$region getBoundaries] 0]
    set vdd_sw  [$block findNet VDD_SW]
    set vdd_aon [$block findNet VDD_AON]
    set vss     [$block findNet VSS]

    set count [dict create VDD_SW 0 VDD_AON 0 VSS 0 moved 0]
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set in_strip [expr {$x >= [$strip xMin] && $x <= [$strip xMax]
                                && $y >= [$strip yMin] && $y <= [$strip yMax]}]
        } else {
            set group [$inst getGroup]
            set in_strip [expr {$group ne "NULL" && [$group getName] eq "AON"}]
        }
        foreach iterm [$inst getITerms] {
            switch [$iterm getSigType] {
                POWER   { set net [expr {$in_strip ? $vdd_aon : $vdd_sw}] }
                GROUND  { set net $vss }
                default { continue }
            }
            if {[$iterm getNet] ne $net} {
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
                dict incr count moved
            }
            dict incr count [$net getName]
        }
    }

    # Every cell, macros included, must now have a power and a ground pin
    set unconnected 0
    foreach inst [$block getInsts] {
        set kinds {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend kinds [$iterm getSigType]
            }
        }
        if {"POWER" ni $kinds || "GROUND" ni $kinds} {
            incr unconnected
        }
    }
    if {$unconnected > 0} {
        error "connect_supplies: $unconnected cells lack a power or ground connection"
    }

    puts [format "Supply pins: VDD_SW %d, VDD_AON %d, VSS %d (%d reconnected)" \
              [dict get $count VDD_SW] [dict get $count VDD_AON] [dict get $count VSS] \
              [dict get $count moved]]
    return $count
}

# A cell made by script joins its region's supplies at once, since
# one under dont_touch takes no later connection.
proc connect_new_cell {inst region} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        switch [$iterm getSigType] {
            POWER  { $iterm connect [$block findNet [expr {$region eq "AON" ? "VDD_AON" : "VDD_SW"}]] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
}
