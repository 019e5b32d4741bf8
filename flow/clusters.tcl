# ------------------------------------------------------------------
# clusters.tcl  Pins grouped by location into small clusters
# ------------------------------------------------------------------

# Items are {x y payload}. The set is cut in two across its longer
# side until no part holds more than size items. Every part but the
# last of a cut is full, so the count of clusters is the least one.
proc location_clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]

    set parts [expr {([llength $items] + $size - 1) / $size}]
    set cut   [expr {$parts / 2 * $size}]
    return [concat [location_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                   [location_clusters [lrange $sorted $cut end] $size]]
}

# Center of a cluster, in dbu
proc cluster_center {cluster} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $cluster {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set count [llength $cluster]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Location of an instance pin, in dbu
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
