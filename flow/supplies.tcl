# ------------------------------------------------------------------
# supplies.tcl  Supply pins, VSS joint and supply connections
# ------------------------------------------------------------------

source flow/geometry.tcl
source flow/connect_supplies.tcl

set tech      [[ord::get_db] getTech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set topvia2   [$tech findVia TopVia2EWNS]

# Boxes of one net on one layer, as {xmin ymin xmax ymax} in dbu
proc strap_boxes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

set vss     [$block findNet VSS]
set vdd_sw  [$block findNet VDD_SW]
set vdd_aon [$block findNet VDD_AON]

# ==================================================================
# VSS joint
# ==================================================================

# Each region's grid stops at the strip's edge. The VSS straps of
# both grids share their x positions, so each TopMetal1 pair is
# bridged across the gap.
set joint     [odb::dbSWire_create $vss ROUTED]
set strip_top [to_dbu $strip_uy]
set aon_vss   {}
set sw_vss    {}
foreach box [strap_boxes $vss $topmetal1] {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $strip_top + [to_dbu 1.0]} {
        lappend aon_vss $box
    } elseif {$y0 >= $strip_top} {
        lappend sw_vss $box
    }
}
set bridges 0
foreach lower $aon_vss {
    lassign $lower x0 y0 x1 y1
    set gap_top {}
    foreach upper $sw_vss {
        if {[lindex $upper 0] == $x0 && [lindex $upper 2] == $x1} {
            lappend gap_top [lindex $upper 1]
        }
    }
    if {[llength $gap_top] > 0} {
        odb::dbSBox_create $joint $topmetal1 $x0 $y1 $x1 [tcl::mathfunc::min {*}$gap_top] STRIPE
        incr bridges
    }
}
if {$bridges == 0} {
    error "supplies: no VSS strap joins the two regions"
}

# ==================================================================
# Supply pins
# ==================================================================

# Pins on TopMetal2 at the die edge. East and west, a horizontal
# strap is carried out to the edge. North and south, a bar along the
# edge sits on TopMetal1 straps that are carried out under it.
set bar_length 60.0
set bar_height 5.0
set via_pitch  [to_dbu 2.5]

proc add_pin {net layer x0 y0 x1 y1} {
    set bterm [[ord::get_db_block] findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

# Side pins: on each side, of the net's straps that end nearest that
# edge, the one nearest each height given, as a share of the SW
# region's height above the strip
set side_pins {
    VDD_SW {0.33 0.67}
    VSS    {0.50}
}
foreach {name shares} $side_pins {
    set net   [$block findNet $name]
    set wire  [odb::dbSWire_create $net ROUTED]
    set boxes [strap_boxes $net $topmetal2]
    set west_end [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set east_end [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    foreach share $shares {
        set target [to_dbu [expr {$strip_uy + $share * ($core_uy - $strip_uy)}]]
        foreach side {west east} {
            set ranked {}
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {($side eq "west" && $x0 == $west_end) || ($side eq "east" && $x1 == $east_end)} {
                    lappend ranked [list [expr {abs(($y0 + $y1) / 2 - $target)}] $box]
                }
            }
            lassign [lindex [lsort -integer -index 0 $ranked] 0 1] x0 y0 x1 y1
            if {$side eq "west"} {
                set x1 $x0
                set x0 [to_dbu $die_lx]
            } else {
                set x0 $x1
                set x1 [to_dbu $die_ux]
            }
            odb::dbSBox_create $wire $topmetal2 $x0 $y0 $x1 $y1 STRIPE
            add_pin $net $topmetal2 $x0 $y0 $x1 $y1
        }
    }
}

# Edge bars: net, edge and center as a share of the die's width,
# rounded to a whole micron so that they stay on the grid
set bars {
    VDD_SW  north 0.33  VDD_SW  north 0.67
    VSS     north 0.17  VSS     north 0.83
    VDD_AON south 0.12  VDD_AON south 0.37
    VDD_AON south 0.63  VDD_AON south 0.88
    VSS     south 0.25  VSS     south 0.75
}
foreach {name edge share} $bars {
    set net  [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    set bx0  [to_dbu [expr {round($die_lx + $share * ($die_ux - $die_lx) - $bar_length / 2)}]]
    set bx1  [expr {$bx0 + [to_dbu $bar_length]}]
    if {$edge eq "north"} {
        set by0 [to_dbu [expr {$die_uy - $bar_height}]]
        set by1 [to_dbu $die_uy]
    } else {
        set by0 [to_dbu $die_ly]
        set by1 [to_dbu [expr {$die_ly + $bar_height}]]
    }
    odb::dbSBox_create $wire $topmetal2 $bx0 $by0 $bx1 $by1 STRIPE
    add_pin $net $topmetal2 $bx0 $by0 $bx1 $by1

    # The strap of each column under the bar that ends nearest the edge
    set ends [dict create]
    foreach box [strap_boxes $net $topmetal1] {
        lassign $box x0 y0 x1 y1
        if {$x0 < $bx0 || $x1 > $bx1} {
            continue
        }
        set key [list $x0 $x1]
        set reach [expr {$edge eq "north" ? $y1 : -$y0}]
        if {![dict exists $ends $key] || $reach > [dict get $ends $key]} {
            dict set ends $key $reach
        }
    }
    set reached 0
    dict for {key reach} $ends {
        lassign $key x0 x1
        if {$edge eq "north"} {
            odb::dbSBox_create $wire $topmetal1 $x0 $reach $x1 $by1 STRIPE
        } else {
            odb::dbSBox_create $wire $topmetal1 $x0 $by0 $x1 [expr {-$reach}] STRIPE
        }
        for {set x [expr {$x0 + $via_pitch / 2}]} {$x < $x1 - $via_pitch / 4} {incr x $via_pitch} {
            for {set y [expr {$by0 + $via_pitch / 2}]} {$y < $by1 - $via_pitch / 4} {incr y $via_pitch} {
                odb::dbSBox_create $wire $topvia2 $x $y STRIPE
            }
        }
        incr reached
    }
    if {$reached == 0} {
        error "supplies: the $name bar on the $edge edge meets no strap"
    }
}

# ==================================================================
# Connections and checks
# ==================================================================

connect_supplies

foreach name {VDD_SW VDD_AON VSS} {
    check_power_grid -net $name -floorplanning
}
