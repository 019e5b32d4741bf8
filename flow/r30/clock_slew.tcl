# ------------------------------------------------------------------
# clock_slew.tcl  Clock tree drivers sized up on the routed layout
# ------------------------------------------------------------------

# Sign-off holds every pin of the clock tree to 150 ps of slew at the
# typical corner. The tree is built on estimated wires, and on the
# first routed 3.0 layout one inv_4 of the transform tree drove five
# leaves over 270 um at 143 ps. Each driver of a clock net whose
# slowest load pin exceeds CLOCK_SLEW_LIMIT at the slow corner takes
# the next size of its own kind. The limit keeps a fifth in hand,
# since slews at the slow corner run about 1.5 times those at typical.
namespace eval clock_slew {
    variable next_size [dict create \
        sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16 \
        sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
}

# Returns the cells resized, as "name old to new"
proc size_up_clock_drivers {limit} {
    set resized {}
    set largest {}
    for {set round 1} {$round <= 3} {incr round} {
        set slow {}
        foreach net [get_nets -hierarchical *] {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1 || ![sta::is_clock $driver]} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[get_property $pin slew_max] > $limit} {
                    lappend slow [get_full_name [get_cells -of_objects $driver]]
                    break
                }
            }
        }
        set changed 0
        foreach name [lsort -unique $slow] {
            set inst   [[ord::get_db_block] findInst $name]
            set master [[$inst getMaster] getName]
            if {![dict exists $clock_slew::next_size $master]} {
                if {$name ni $largest} {
                    puts "Clock slew: $name ($master) has no larger size"
                    lappend largest $name
                }
                continue
            }
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster [dict get $clock_slew::next_size $master]]
            $inst setDoNotTouch $kept
            lappend resized "$name $master to [dict get $clock_slew::next_size $master]"
            incr changed
        }
        if {$changed == 0} {
            break
        }
    }
    return $resized
}
