# ------------------------------------------------------------------
# spare_place.tcl  Spare clusters on a grid in each region
# ------------------------------------------------------------------

# Runs after the power grid, while only the macros are placed. Each
# standard-cell region (AON strip, spine, and each wing's half of rib
# A and rib B) is cut into the fewest equal cells no wider and no
# taller than SPARE_PITCH, and one cluster of the region's domain
# stands at the center of each cell. A point of a region then lies
# within half a cell's width plus half its height of a cluster.
source flow/geometry.tcl
source flow/connect_supplies.tcl
source flow/r20/spares.tcl

set pitch $::env(SPARE_PITCH)

# ==================================================================
# Regions
# ==================================================================

# Name, domain and box {x0 y0 x1 y1} in um. A rib runs between the
# pin halos of the two macro rows that face it. Row 2 of the east
# wing holds no macro, and the logic at the mouth of rib B spreads
# into it, so there rib B reaches down to row 1's side gap.
set rib_a_low  [expr {[lindex $row_y 0] + $bank_h + $pin_halo}]
set rib_a_high [expr {[lindex $row_y 1] - $pin_halo}]
set rib_b_low  [expr {[lindex $row_y 2] + $bank_h + $pin_halo}]
set rib_b_high [expr {[lindex $row_y 3] - $pin_halo}]
set slot_low   [expr {[lindex $row_y 1] + $bank_h + $side_gap}]
set regions [list \
    [list aon_strip  AON [list $core_lx  $core_ly    $core_ux  $strip_uy]] \
    [list spine      SW  [list $spine_lx $strip_uy   $spine_ux $core_uy]] \
    [list rib_a_west SW  [list $core_lx  $rib_a_low  $spine_lx $rib_a_high]] \
    [list rib_a_east SW  [list $spine_ux $rib_a_low  $core_ux  $rib_a_high]] \
    [list rib_b_west SW  [list $core_lx  $rib_b_low  $spine_lx $rib_b_high]] \
    [list rib_b_east SW  [list $spine_ux $slot_low   $core_ux  $rib_b_high]]]

set points [dict create AON {} SW {}]
set reach  0.0
foreach region $regions {
    lassign $region name domain box
    lassign $box x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $pitch))}]
    set rows    [expr {int(ceil(($y1 - $y0) / $pitch))}]
    set cell_w  [expr {($x1 - $x0) / $columns}]
    set cell_h  [expr {($y1 - $y0) / $rows}]
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            dict lappend points $domain [list $name \
                [expr {$x0 + ($i + 0.5) * $cell_w}] [expr {$y0 + ($j + 0.5) * $cell_h}]]
        }
    }
    set reach [expr {max($reach, ($cell_w + $cell_h) / 2)}]
    puts [format "Spare grid %-10s %3s  %2d x %d cells of %5.1f x %5.1f um" \
              $name $domain $columns $rows $cell_w $cell_h]
}

# ==================================================================
# Clusters against points
# ==================================================================

# Clusters are taken in index order and points region by region,
# south to north and west to east within each.
set clusters [spare_clusters]
set by_domain [dict create AON {} SW {}]
foreach key [lsort -integer -index 1 [dict keys $clusters]] {
    dict lappend by_domain [lindex $key 0] $key
}
foreach domain {SW AON} {
    set wanted [llength [dict get $points $domain]]
    set found  [llength [dict get $by_domain $domain]]
    if {$wanted != $found} {
        error "spare_place: the grid has $wanted points in $domain, the netlist $found clusters"
    }
}

# ==================================================================
# Legal boxes
# ==================================================================

# Hard blockages, fences and macros, in dbu
set ::obstacles {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
        set box [$blockage getBBox]
        lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach region [$block getRegions] {
    if {[$region getName] in {AON AON_GRID}} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Row that holds the span at its y, if any
proc row_at {y x0 x1} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
            return $row
        }
    }
    return "NULL"
}

# Cells of a cluster in three rows, flops first, each row filled
# where it is shortest. Returns {cell row_index offset} triples and
# the widest row, in dbu.
proc cluster_layout {members rows} {
    set sorted [lsort -command {apply {{a b} {
        set wa [[$a getMaster] getWidth]
        set wb [[$b getMaster] getWidth]
        expr {$wa == $wb ? [string compare [$a getName] [$b getName]] : $wb - $wa}
    }}} $members]
    set fill [lrepeat $rows 0]
    set layout {}
    foreach inst $sorted {
        set row 0
        for {set r 1} {$r < $rows} {incr r} {
            if {[lindex $fill $r] < [lindex $fill $row]} {
                set row $r
            }
        }
        lappend layout [list $inst $row [lindex $fill $row]]
        lset fill $row [expr {[lindex $fill $row] + [[$inst getMaster] getWidth]}]
    }
    return [list $layout [tcl::mathfunc::max {*}$fill]]
}

set site_dbu  [to_dbu $site_w]
set ::row_dbu [to_dbu $row_h]
set core_x0   [to_dbu $core_lx]
set core_y0   [to_dbu $core_ly]
set ::strip_top [to_dbu $strip_uy]
set ::taken {}
set ::cluster_rows 3

# The box at a point, if its rows exist, it meets no obstacle and it
# stays on its domain's side of the strip edge
proc box_fits {x0 y0 width domain} {
    set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $::cluster_rows * $::row_dbu}]]
    if {$domain eq "AON" && [lindex $box 3] > $::strip_top} {
        return 0
    }
    if {$domain eq "SW" && $y0 < $::strip_top} {
        return 0
    }
    foreach obstacle [concat $::obstacles $::taken] {
        if {[overlaps $box $obstacle]} {
            return 0
        }
    }
    for {set r 0} {$r < $::cluster_rows} {incr r} {
        if {[row_at [expr {$y0 + $r * $::row_dbu}] $x0 [lindex $box 2]] eq "NULL"} {
            return 0
        }
    }
    return 1
}

# ==================================================================
# Placement
# ==================================================================

# The box is centered on its point, snapped to sites and rows, and
# moved to the nearest place where it fits, in steps of four sites
# and one row up to 77 um and 20 rows away.
set offsets {}
for {set dx -40} {$dx <= 40} {incr dx} {
    for {set dy -20} {$dy <= 20} {incr dy} {
        lappend offsets [list [expr {abs($dx) * 4 * $site_w + abs($dy) * $row_h}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

set placed 0
set worst_shift 0.0
foreach domain {SW AON} {
    foreach key [dict get $by_domain $domain] point [dict get $points $domain] {
        lassign $point region px py
        lassign [cluster_layout [dict get $clusters $key] $::cluster_rows] layout width
        set width [expr {int(ceil(double($width) / $site_dbu)) * $site_dbu}]
        set base_x [expr {$core_x0 + round(([to_dbu $px] - $width / 2 - $core_x0) / double($site_dbu)) * $site_dbu}]
        set base_y [expr {$core_y0 + round(([to_dbu $py] - $::cluster_rows * $::row_dbu / 2 - $core_y0) / double($::row_dbu)) * $::row_dbu}]

        set found 0
        foreach offset $offsets {
            lassign $offset - dx dy
            set x0 [expr {$base_x + 4 * $dx * $site_dbu}]
            set y0 [expr {$base_y + $dy * $::row_dbu}]
            if {[box_fits $x0 $y0 $width $domain]} {
                set found 1
                break
            }
        }
        if {!$found} {
            error "spare_place: no room for cluster $key near ([format %.1f $px], [format %.1f $py]) um in $region"
        }

        foreach item $layout {
            lassign $item inst row offset
            set y   [expr {$y0 + $row * $::row_dbu}]
            set row_orient [[row_at $y $x0 [expr {$x0 + $width}]] getOrient]
            $inst setOrient [expr {$row_orient eq "R0" ? "R0" : "MX"}]
            $inst setLocation [expr {$x0 + $offset}] $y
            $inst setPlacementStatus FIRM
        }
        lappend ::taken [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $::cluster_rows * $::row_dbu}]]
        set shift [expr {[to_um [expr {abs($x0 + $width / 2 - [to_dbu $px]) + abs($y0 + $::cluster_rows * $::row_dbu / 2 - [to_dbu $py])}]]}]
        set worst_shift [expr {max($worst_shift, $shift)}]
        puts [format "Spare cluster %-3s %2d in %-10s at (%7.1f, %7.1f) um, %5.1f um from its point" \
                  $domain [lindex $key 1] $region [to_um [expr {$x0 + $width / 2}]] \
                  [to_um [expr {$y0 + $::cluster_rows * $::row_dbu / 2}]] $shift]
        incr placed
    }
}

connect_supplies
puts [format "Spare clusters: %d SW and %d AON placed, reach %.1f um, largest shift from a grid point %.1f um" \
          [llength [dict get $by_domain SW]] [llength [dict get $by_domain AON]] $reach $worst_shift]
