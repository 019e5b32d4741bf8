# ------------------------------------------------------------------
# spare_place.tcl  Spare clusters on the 2K strip, field and channels
# ------------------------------------------------------------------

# Stands in for release 2.0's spare grid, whose regions are the full
# part's ribs, and leaves the same search for the clock entry block:
# cluster_layout, box_fits, row_at and the boxes in ::taken. The 2K
# netlist keeps the full part's cluster counts, so each region gets a
# grid of its own: the strip one row of cells, each channel the same
# number, and the field the rest, in the grid that reaches least far.
source flow/fft2k/geometry.tcl
source flow/connect_supplies.tcl
source flow/r20/spares.tcl

set clusters [spare_clusters]
set by_domain [dict create AON {} SW {}]
foreach key [lsort -integer -index 1 [dict keys $clusters]] {
    dict lappend by_domain [lindex $key 0] $key
}

# ==================================================================
# Regions and their grids
# ==================================================================

proc cell_reach {box columns rows} {
    lassign $box x0 y0 x1 y1
    return [expr {(($x1 - $x0) / $columns + ($y1 - $y0) / $rows) / 2}]
}

set field_box [list $spine_lx $strip_uy $spine_ux [expr {[lindex $row_y 5] - $pin_halo}]]
set channels {}
foreach buffer {0 1 2} {
    set low  [expr {[lindex $row_y [expr {2 * $buffer}]] + $bank_h + $pin_halo}]
    set high [expr {[lindex $row_y [expr {2 * $buffer + 1}]] - $pin_halo}]
    lappend channels [list channel_${buffer}_west [list $core_lx $low $spine_lx $high]]
    lappend channels [list channel_${buffer}_east [list $spine_ux $low $core_ux $high]]
}

# Channel share and field grid of least reach for the SW count
set sw_count [llength [dict get $by_domain SW]]
set best {}
for {set share 1} {6 * $share < $sw_count} {incr share} {
    set rest [expr {$sw_count - 6 * $share}]
    for {set columns 1} {$columns <= $rest} {incr columns} {
        if {$rest % $columns == 0} {
            set reach [expr {max([cell_reach $field_box $columns [expr {$rest / $columns}]],
                                 [cell_reach [lindex $channels 0 1] $share 1])}]
            if {$best eq "" || $reach < [lindex $best 0]} {
                set best [list $reach $share $columns [expr {$rest / $columns}]]
            }
        }
    }
}
if {$best eq "" || [lindex $best 0] > $::env(SPARE_PITCH)} {
    error "spare_place: no grid of $sw_count SW clusters reaches within SPARE_PITCH $::env(SPARE_PITCH) um"
}
lassign $best reach share columns rows

set regions [list [list aon_strip AON [list $core_lx $core_ly $core_ux $strip_uy] \
                       [llength [dict get $by_domain AON]] 1] \
                  [list field SW $field_box $columns $rows]]
foreach channel $channels {
    lappend regions [list {*}[linsert $channel 1 SW] $share 1]
}

# Cell centres, region by region, south to north and west to east
set points [dict create AON {} SW {}]
foreach region $regions {
    lassign $region name domain box columns rows
    lassign $box x0 y0 x1 y1
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            dict lappend points $domain [list $name [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}] \
                                             [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $rows}]]
        }
    }
    puts [format "Spare grid %-15s %3s  %2d x %d cells, reach %.1f um" $name $domain $columns $rows \
              [cell_reach $box $columns $rows]]
}

# ==================================================================
# Free boxes
# ==================================================================

# Macros, fences and hard blockages, in dbu
set ::obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density == 0 || $density >= 100} {
        set box [$blockage getBBox]
        lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach region [$block getRegions] {
    if {[$region getName] ni {AON AON_GRID}} {
        foreach box [$region getBoundaries] {
            lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set ::cluster_rows 3
set ::row_dbu      [to_dbu $row_h]
set ::strip_top    [to_dbu $strip_uy]
set ::taken        {}

proc row_at {y x0 x1} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return $row
        }
    }
    return "NULL"
}

# Whether a box of the cluster's rows at (x0, y0) lies on rows, on its
# domain's side of the strip's edge, and clear of every obstacle
proc box_fits {x0 y0 width domain} {
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $::cluster_rows * $::row_dbu}]
    if {($domain eq "AON") != ($y1 <= $::strip_top) || ($domain eq "SW" && $y0 < $::strip_top)} {
        return 0
    }
    foreach other [concat $::obstacles $::taken] {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 0
        }
    }
    for {set y $y0} {$y < $y1} {incr y $::row_dbu} {
        if {[row_at $y $x0 $x1] eq "NULL"} {
            return 0
        }
    }
    return 1
}

# Cells in the given number of rows, widest first, each into the row
# that is shortest so far: {cell row offset} triples and the longest
# row, in dbu
proc cluster_layout {members rows} {
    set ranked [lmap inst $members {list [[$inst getMaster] getWidth] [$inst getName] $inst}]
    set ranked [lsort -decreasing -integer -index 0 [lsort -index 1 $ranked]]
    set lengths [lrepeat $rows 0]
    set layout {}
    foreach item $ranked {
        lassign $item width - inst
        set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
        lappend layout [list $inst $shortest [lindex $lengths $shortest]]
        lset lengths $shortest [expr {[lindex $lengths $shortest] + $width}]
    }
    return [list $layout [tcl::mathfunc::max {*}$lengths]]
}

# ==================================================================
# Placement
# ==================================================================

# Nearest free box to each point, in steps of four sites and of a row,
# up to 77 um and 20 rows away
set steps {}
for {set dx -40} {$dx <= 40} {incr dx} {
    for {set dy -20} {$dy <= 20} {incr dy} {
        lappend steps [list [expr {abs($dx) * 4 * $site_w + abs($dy) * $row_h}] $dx $dy]
    }
}
set steps [lsort -real -index 0 $steps]

set site_dbu [to_dbu $site_w]
set origin_x [to_dbu $core_lx]
set origin_y [to_dbu $core_ly]
set farthest 0.0
foreach domain {SW AON} {
    if {[llength [dict get $points $domain]] != [llength [dict get $by_domain $domain]]} {
        error "spare_place: [llength [dict get $points $domain]] grid points in $domain,\
               [llength [dict get $by_domain $domain]] clusters in the netlist"
    }
    foreach key [dict get $by_domain $domain] point [dict get $points $domain] {
        lassign $point region px py
        lassign [cluster_layout [dict get $clusters $key] $::cluster_rows] layout width
        set width [expr {$site_dbu * int(ceil(double($width) / $site_dbu))}]
        set home_x [expr {$origin_x + $site_dbu * round(([to_dbu $px] - $width / 2 - $origin_x) / double($site_dbu))}]
        set home_y [expr {$origin_y + $::row_dbu * round(([to_dbu $py] - $::cluster_rows * $::row_dbu / 2 - $origin_y)
                                                          / double($::row_dbu))}]
        set spot {}
        foreach step $steps {
            lassign $step distance dx dy
            set x [expr {$home_x + 4 * $dx * $site_dbu}]
            set y [expr {$home_y + $dy * $::row_dbu}]
            if {[box_fits $x $y $width $domain]} {
                set spot [list $x $y $distance]
                break
            }
        }
        if {$spot eq ""} {
            error "spare_place: no room for cluster $key near ([format %.1f $px], [format %.1f $py]) um in $region"
        }
        lassign $spot x y distance
        foreach item $layout {
            lassign $item inst row offset
            set row_y0 [expr {$y + $row * $::row_dbu}]
            $inst setOrient [[row_at $row_y0 $x [expr {$x + $width}]] getOrient]
            $inst setLocation [expr {$x + $offset}] $row_y0
            $inst setPlacementStatus FIRM
        }
        lappend ::taken [list $x $y [expr {$x + $width}] [expr {$y + $::cluster_rows * $::row_dbu}]]
        set farthest [expr {max($farthest, $distance)}]
    }
}

connect_supplies
puts [format "Spare clusters: %d SW and %d AON placed, reach %.1f um, farthest %.1f um from a grid point" \
          [llength [dict get $by_domain SW]] [llength [dict get $by_domain AON]] $reach $farthest]
