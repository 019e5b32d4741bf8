# ------------------------------------------------------------------
# overflow.tcl  Global-route overflow from the router's own record
# ------------------------------------------------------------------

# The router keeps each gcell edge over its adjusted capacity as a
# marker of the category "Global route", and lists those edges in
# its congestion report with the tracks that each lacks. A route that
# finds no overflow leaves the markers of an earlier one standing, so
# they are cleared before the route whose result counts.
proc clear_overflow_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# Edges and tracks over capacity, from the report and the markers
proc routing_overflow {file} {
    set edges    0
    set overflow 0
    if {[file exists $file]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set entries [regexp -all {violation type:} $text]
        foreach {- tracks} [regexp -all -inline {congestion:(\d+)} $text] {
            incr edges
            incr overflow $tracks
        }
        if {$edges != $entries || ($edges == 0 && [string trim $text] ne "")} {
            error "overflow: $file lists $entries edges, of which $edges give their overflow"
        }
    }

    set markers  0
    if {[ord::get_db_block] ne "NULL"} {
        set category [[ord::get_db_block] findMarkerCategory "Global route"]
        if {$category ne "NULL"} {
            set markers [$category getMarkerCount]
        }
    }
    if {$markers > 0 && $overflow == 0} {
        error "overflow: the router marked $markers gcell edges, but $file lists none"
    }
    return [list $edges $overflow]
}

# Detailed routing may not start on any overflow. The router would
# take the missing tracks from the reserve meant for pin access, and
# the crowding then shows as violations or detours far from its cause.
proc stop_on_overflow {file} {
    lassign [routing_overflow $file] edges overflow
    puts "Global route: $edges gcell edges over capacity by $overflow tracks"
    if {$overflow > 0} {
        error "overflow: global routing left $overflow tracks over capacity on $edges gcell edges (see $file)"
    }
}
