# ------------------------------------------------------------------
# eco_import.tcl  Patched logic imported into the routed 1.0 layout
# ------------------------------------------------------------------

source flow/eco_timing.tcl
source flow/connect_supplies.tcl
source flow/clusters.tcl

set start_db $::env(ECO_START_DB)
set edits    $::env(ECO_EDITS)
set out_db   $::env(RESULTS_DIR)/5_3_eco_import.odb
set folder   $::env(OBJECTS_DIR)/eco
file delete -force $out_db
file mkdir $folder

# ==================================================================
# Start layout and its timing
# ==================================================================

eco::read_libraries
read_db $start_db
source $::env(PLATFORM_DIR)/setRC.tcl
eco::read_modes
eco::extract start
eco::write_figures $::env(REPORTS_DIR)/eco_timing_start.txt start [eco::figures start]

set block [ord::get_db_block]
set aon   [$block findGroup AON]
set strip [lindex [[$block findRegion AON] getBoundaries] 0]
set core  [$block getCoreArea]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]

# The kit's fanout limit, which binds clock and tie nets too, and the
# reach of a clock tree's leaf cluster
set max_fanout 8
set reach [expr {round($::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron])}]

# Start cells as they stand, for the checks after each stage
proc is_filler {inst} {
    return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}
set start_cells [dict create]
set channel [open $folder/start_cells.txt w]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set start_cells [$inst getName] $place
    puts $channel [list [$inst getName] {*}$place]
}
close $channel
set nets_before [eco::net_pins]

remove_fillers
global_route -start_incremental

# ==================================================================
# Connections that keep dont_touch
# ==================================================================

# The database keeps a bracket inside a cell or net name escaped, as
# the netlist reader stores it, while the edit list has the plain form.
proc eco::db_name {name} {
    set plain [string map {"\\[" "[" "\\]" "]"} $name]
    return [string map {"[" "\\[" "]" "\\]"} $plain]
}

proc eco::find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [eco::db_name $name]]
    }
    return $inst
}

# A net or cell under dont_touch takes no new connection, so the mark
# is lifted for the edit and set again after it.
proc eco::with_touch {objects body} {
    set marked {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    uplevel 1 $body
    foreach object $marked {
        $object setDoNotTouch 1
    }
}

proc eco::connect {iterm net} {
    set old [$iterm getNet]
    eco::with_touch [list $net $old [$iterm getInst]] {
        if {$old ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# A net left with no pin goes with the cell
proc eco::destroy {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [$iterm getNet]
        }
    }
    $inst setDoNotTouch 0
    eco::with_touch $nets {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
        }
    }
}

# Net of an output pin, made where the pin has none
proc eco::output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "[$inst getName]_$pin"
        set suffix 0
        while {[[ord::get_db_block] findNet $name] ne "NULL"} {
            set name "[$inst getName]_${pin}_[incr suffix]"
        }
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc eco::is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc eco::region_of {inst} {
    return [expr {[$inst getGroup] eq $::aon ? "AON" : "SW"}]
}

# ==================================================================
# Removed registers, with their scan hop bypassed
# ==================================================================

# A load of a flop's output is on the scan path if it reaches a scan
# input or a scan output port through repeaters and the clamp.
proc eco::on_scan_path {iterm depth} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    if {$depth > 4 || ([eco::is_repeater $inst] == 0 && ![string match *clamp* [$inst getName]])} {
        return 0
    }
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach bterm [[$pin getNet] getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return 1
            }
        }
        foreach load [[$pin getNet] getITerms] {
            if {[$load isInputSignal] && [eco::on_scan_path $load [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set edit_lines {}
set channel [open $edits]
while {[gets $channel line] >= 0} {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
        lappend edit_lines $line
    }
}
close $channel

set removed 0
foreach line $edit_lines {
    if {[lindex $line 0] ne "remove_register"} {
        continue
    }
    set inst [eco::find_inst [lindex $line 1]]
    if {$inst eq "NULL"} {
        error "eco: register [lindex $line 1] is not in the layout"
    }
    set previous [[$inst findITerm SCD] getNet]
    set output   [[$inst findITerm Q] getNet]
    if {$previous ne "NULL" && $output ne "NULL"} {
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [eco::on_scan_path $load 0]} {
                eco::connect $load $previous
            }
        }
    }
    eco::destroy $inst
    incr removed
}
foreach line $edit_lines {
    if {[lindex $line 0] ne "remove"} {
        continue
    }
    set inst [eco::find_inst [lindex $line 1]]
    if {$inst eq "NULL"} {
        error "eco: cell [lindex $line 1] is not in the layout"
    }
    eco::destroy $inst
    incr removed
}

# ==================================================================
# New cells
# ==================================================================

# A new register of a memory wrapper joins the fence of its wrapper's
# registers, found by hierarchy.
set fence_of [dict create]
foreach group [$block getGroups] {
    if {$group eq $aon} {
        continue
    }
    foreach inst [$group getInsts] {
        regsub {\$_[A-Z0-9_]+_$} [$inst getName] {} key
        dict set fence_of [join [lrange [split $key .] 0 end-1] .] $group
    }
}

set new_cells [dict create]
foreach line $edit_lines {
    if {[lindex $line 0] ne "cell"} {
        continue
    }
    lassign $line - name master_name region
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "eco: cannot make $name"
    }
    if {$region eq "AON"} {
        $aon addInst $inst
    }
    regsub {\$_[A-Z0-9_]+_$} $name {} key
    set hierarchy [join [lrange [split $key .] 0 end-1] .]
    if {[string match sg13g2_*df* $master_name] && [dict exists $fence_of $hierarchy]} {
        [dict get $fence_of $hierarchy] addInst $inst
    }
    connect_new_cell $inst $region
    dict set new_cells $name $inst
}

# ==================================================================
# Connections
# ==================================================================

# Sources in the layout are first joined at their root net. Those on
# a buffer tree, a port, a tie or a net under dont_touch move to a
# tree net near the new pin once the new cells have a place.
set pending {}
set eco::depth [dict create]
set anchors [dict create]
set links   {}

proc eco::anchor {name point} {
    dict lappend ::anchors $name $point
}

proc eco::driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [pin_location $driver]
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return {}
}

# Nets below a root through non-inverting buffers, each with its depth
# in eco::depth
proc eco::tree_nets {root} {
    set nets [list $root]
    dict set ::eco::depth [$root getName] 0
    for {set k 0} {$k < [llength $nets]} {incr k} {
        set level [dict get $::eco::depth [[lindex $nets $k] getName]]
        foreach load [[lindex $nets $k] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                        dict set ::eco::depth [[$pin getNet] getName] [expr {$level + 1}]
                    }
                }
            }
        }
    }
    if {[llength [$root getBTerms]] > 0 && [llength $nets] > 1} {
        set nets [lrange $nets 1 end]
    }
    return $nets
}

proc eco::is_tree {root} {
    return [expr {[$root isDoNotTouch] || [llength [$root getBTerms]] > 0
                  || [llength [eco::tree_nets $root]] > 1}]
}

foreach line $edit_lines {
    if {[lindex $line 0] ne "connect"} {
        continue
    }
    lassign $line - target_name pin kind source_name source_pin
    set target [eco::find_inst $target_name]
    if {$target eq "NULL"} {
        error "eco: no cell $target_name to connect"
    }
    set iterm [$target findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $target_name has no pin $pin"
    }
    set target_new [dict exists $new_cells $target_name]
    switch $kind {
        new {
            set source [eco::find_inst $source_name]
            if {$source eq "NULL"} {
                error "eco: no new cell $source_name"
            }
            eco::connect $iterm [eco::output_net $source $source_pin]
            if {$target_new} {
                lappend links [list $target_name $source_name]
            } else {
                eco::anchor $source_name [pin_location $iterm]
            }
        }
        pin - port {
            if {$kind eq "pin"} {
                set source [eco::find_inst $source_name]
                if {$source eq "NULL" || [$source findITerm $source_pin] eq "NULL"} {
                    error "eco: no source $source_name/$source_pin"
                }
                set root [[$source findITerm $source_pin] getNet]
            } else {
                set bterm [$block findBTerm $source_name]
                if {$bterm eq "NULL"} {
                    error "eco: no port $source_name"
                }
                set root [$bterm getNet]
            }
            if {$root eq "NULL"} {
                error "eco: source $source_name has no net"
            }
            eco::connect $iterm $root
            if {[eco::is_tree $root]} {
                lappend pending [list $iterm $root]
            } elseif {$target_new} {
                set point [eco::driver_point $root]
                if {$point ne ""} {
                    eco::anchor $target_name $point
                }
            }
        }
        const {
            lappend pending [list $iterm $source_name]
        }
        default {
            error "eco: unknown source kind $kind"
        }
    }
}

# Nets that the new connections left without a pin go
set empty {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend empty $net
    }
}
foreach net $empty {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}

# Scan enable of the new scan flops and clock gates
set scan_en [[$block findBTerm scan_en] getNet]
dict for {name inst} $new_cells {
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [$sce getNet] eq "NULL"} {
        eco::connect $sce $scan_en
        lappend pending [list $sce $scan_en]
    }
}

# ==================================================================
# Places of the new cells
# ==================================================================

# Each new cell goes to the mean of its fixed neighbours and of the
# new cells it is wired to, found by repeated averaging from the
# centre of its region's anchors.
set neighbours [dict create]
foreach link $links {
    lassign $link a b
    dict lappend neighbours $a $b
    dict lappend neighbours $b $a
}
set sums [dict create AON {0 0 0} SW {0 0 0}]
dict for {name points} $anchors {
    set region [eco::region_of [dict get $new_cells $name]]
    lassign [dict get $sums $region] sx sy count
    foreach point $points {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    dict set sums $region [list $sx $sy $count]
}
proc eco::clamp {inst x y} {
    set box $::core
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    if {[eco::region_of $inst] eq "AON"} {
        set y [expr {max([$::strip yMin], min($y, [$::strip yMax] - $::row_h))}]
    } else {
        set y [expr {max([$::strip yMax] + $::row_h, min($y, [$box yMax] - $::row_h))}]
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}
set position [dict create]
dict for {name inst} $new_cells {
    lassign [dict get $sums [eco::region_of $inst]] sx sy count
    if {$count == 0} {
        set count 1
        set sx [expr {([$core xMin] + [$core xMax]) / 2}]
        set sy [$strip yMax]
    }
    dict set position $name [eco::clamp $inst [expr {$sx / $count}] [expr {$sy / $count}]]
}
for {set round 0} {$round < 60} {incr round} {
    set next [dict create]
    dict for {name inst} $new_cells {
        set points {}
        if {[dict exists $anchors $name]} {
            set points [dict get $anchors $name]
        }
        if {[dict exists $neighbours $name]} {
            foreach other [dict get $neighbours $name] {
                lappend points [dict get $position $other]
            }
        }
        if {[llength $points] == 0} {
            dict set next $name [dict get $position $name]
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach point $points {
            lassign $point x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        dict set next $name [eco::clamp $inst [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
    set position $next
}

proc eco::point_of {iterm} {
    set name [[$iterm getInst] getName]
    if {[dict exists $::position $name]} {
        return [dict get $::position $name]
    }
    return [pin_location $iterm]
}

proc eco::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco::load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# ==================================================================
# Legal places of the new logic
# ==================================================================

# Cells are legalized with every other cell held, and the new cells
# then take their legal places in the position table. They crowd
# around the logic they join, in a strip that also carries every
# signal pin's escape. A site of room on each side spreads them, so
# that their pins and wires find tracks.
proc eco::legalize {cells} {
    foreach inst $cells {
        $inst setLocation {*}[dict get $::position [$inst getName]]
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -instances $cells -left 1 -right 1
    set moving [dict create]
    foreach inst $cells {
        dict set moving [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -instances $cells -left 0 -right 0
    foreach inst $cells {
        dict set ::position [$inst getName] [$inst getLocation]
    }
}

eco::legalize [dict values $new_cells]

# ==================================================================
# Tree nets, ties and new tree buffers
# ==================================================================

# Each pending pin joins the nearest net of its source's tree that
# has room under the fanout limit, is within reach, and, for an AON
# pin, is driven from AON. Pins left over get new leaf buffers, fed
# from the nearest net one level above the nearest leaf, so that
# their pins keep the tree's depth.
set tree_cells {}
proc eco::new_cell {master_name name region point} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot make $name"
    }
    if {$region eq "AON"} {
        $::aon addInst $inst
    }
    connect_new_cell $inst $region
    dict set ::new_cells $name $inst
    dict set ::position $name [eco::clamp $inst {*}$point]
    lappend ::tree_cells $name
    return $inst
}

proc eco::hierarchy {iterms} {
    set paths {}
    foreach iterm $iterms {
        regsub {\$_[A-Z0-9_]+_$} [[$iterm getInst] getName] {} key
        lappend paths [split $key .]
    }
    set common [lrange [lindex $paths 0] 0 end-1]
    foreach path $paths {
        set size 0
        while {$size < [llength $common] && [lindex $common $size] eq [lindex $path $size]} {
            incr size
        }
        set common [lrange $common 0 [expr {$size - 1}]]
    }
    return [join $common .]
}

proc eco::fresh_name {prefix kind} {
    set block [ord::get_db_block]
    set k 0
    while {[eco::find_inst "$prefix.eco_${kind}_$k"] ne "NULL"} {
        incr k
    }
    return "$prefix.eco_${kind}_$k"
}

proc eco::fits {net region} {
    if {$region ne "AON"} {
        return 1
    }
    set driver [$net getFirstOutput]
    return [expr {$driver eq "NULL" || [eco::region_of [$driver getInst]] eq "AON"}]
}

set groups [dict create]
foreach item $pending {
    lassign $item iterm source
    set region [eco::region_of [$iterm getInst]]
    if {$source in {0 1}} {
        dict lappend groups [list const $source $region] $iterm
    } else {
        dict lappend groups [list net [$source getName] $region] $iterm
    }
}

set tree_moves 0
dict for {key iterms} $groups {
    lassign $key kind source region
    if {$kind eq "const"} {
        set master [expr {$source ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set port   [expr {$source ? "L_HI" : "L_LO"}]
        set candidates {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [eco::region_of $inst] eq $region} {
                set net [[$inst findITerm $port] getNet]
                if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
                    lappend candidates $net
                }
            }
        }
        set root ""
    } else {
        set root [$block findNet $source]
        set candidates {}
        foreach net [eco::tree_nets $root] {
            if {[eco::fits $net $region]} {
                lappend candidates $net
            }
        }
    }
    set room [dict create]
    foreach net $candidates {
        dict set room [$net getName] [expr {$::max_fanout - [eco::load_count $net]}]
    }

    # Ties, clock trees and trees under dont_touch keep the fanout limit
    # and the reach, which repair does not mend. A data net's tree takes
    # the pin at its nearest net in any case.
    set strict [expr {$kind eq "const"}]
    set leaves {}
    foreach net $candidates {
        if {[$net isDoNotTouch]} {
            set strict 1
        }
        foreach load [$net getITerms] {
            if {[regexp {^([AB]_)?CLK$} [[$load getMTerm] getName]]} {
                lappend leaves $net
                break
            }
        }
    }

    # A clock pin joins a leaf net only, never a net higher in the tree,
    # so that it gets the clock at the depth of the registers around it.
    set joinable $candidates
    if {[llength $leaves] > 0} {
        set strict 1
        set joinable $leaves
    }

    # New leaf buffers take the cell that most of the tree's own leaves have
    set masters [dict create]
    foreach net $joinable {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            dict incr masters [[[$driver getInst] getMaster] getName]
        }
    }
    set buffer_master sg13g2_buf_2
    set most 0
    foreach {candidate count} [lsort -stride 2 -index 0 $masters] {
        if {$count > $most} {
            set buffer_master $candidate
            set most $count
        }
    }

    set left {}
    foreach iterm [lsort -command {apply {{a b} {
            string compare [[$a getInst] getName]/[[$a getMTerm] getName] \
                           [[$b getInst] getName]/[[$b getMTerm] getName]}}} $iterms] {
        set point [eco::point_of $iterm]
        set best ""
        set best_distance Inf
        foreach net $joinable {
            # The pin's own root counts once it is its only source
            set here [expr {[$iterm getNet] eq $net ? 1 : 0}]
            if {[dict get $room [$net getName]] + $here <= 0} {
                continue
            }
            set distance [eco::distance $point [eco::driver_point $net]]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq "" && !$strict} {
            foreach net $candidates {
                set distance [eco::distance $point [eco::driver_point $net]]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        if {$best ne "" && ($best_distance <= $reach || !$strict)} {
            if {[$iterm getNet] ne $best} {
                if {[$iterm getNet] ne "NULL" && [dict exists $room [[$iterm getNet] getName]]} {
                    dict incr room [[$iterm getNet] getName]
                }
                eco::connect $iterm $best
                dict incr room [$best getName] -1
                incr tree_moves
            }
        } else {
            lappend left [concat $point [list $iterm]]
        }
    }
    if {[llength $left] == 0} {
        continue
    }

    # Leaf buffers or ties for what is left
    foreach cluster [location_clusters $left $::max_fanout] {
        set center [cluster_center $cluster]
        set pins   [lmap item $cluster {lindex $item 2}]
        set prefix [eco::hierarchy $pins]
        if {$prefix eq ""} {
            set prefix [expr {$region eq "AON" ? "u_aon" : "u_sw"}]
        }
        if {$kind eq "const"} {
            set cell [eco::new_cell $master [eco::fresh_name $prefix tie] $region $center]
            set net  [odb::dbNet_create $block "[$cell getName]_net"]
            [$cell findITerm $port] connect $net
            foreach pin $pins {
                eco::connect $pin $net
            }
            $net setDoNotTouch 1
            continue
        }
        set nearest ""
        set nearest_distance Inf
        foreach net $joinable {
            set distance [eco::distance $center [eco::driver_point $net]]
            if {$distance < $nearest_distance} {
                set nearest $net
                set nearest_distance $distance
            }
        }
        set level -1
        if {$nearest ne ""} {
            set driver [$nearest getFirstOutput]
            if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
                set level [expr {[dict get $::eco::depth [$nearest getName]] - 1}]
            }
        }
        set feed ""
        foreach wanted [list $level any] {
            set feed_distance Inf
            foreach net $candidates {
                if {$wanted ne "any" && [dict get $::eco::depth [$net getName]] != $wanted} {
                    continue
                }
                set distance [eco::distance $center [eco::driver_point $net]]
                if {[dict get $room [$net getName]] > 0 && $distance < $feed_distance} {
                    set feed $net
                    set feed_distance $distance
                }
            }
            if {$feed ne ""} {
                break
            }
        }
        if {$feed eq ""} {
            error "eco: no net of the $source tree has room for a new leaf"
        }
        set cell [eco::new_cell $buffer_master [eco::fresh_name $prefix buf] $region $center]
        set net  [odb::dbNet_create $block "[$cell getName]_net"]
        [$cell findITerm X] connect $net
        eco::connect [$cell findITerm A] $feed
        dict incr room [$feed getName] -1
        foreach pin $pins {
            if {[$pin getNet] ne "NULL" && [dict exists $room [[$pin getNet] getName]]} {
                dict incr room [[$pin getNet] getName]
            }
            eco::connect $pin $net
        }
        if {[$feed isDoNotTouch]} {
            $cell setDoNotTouch 1
            $net setDoNotTouch 1
        }
    }
}
puts "ECO trees: $tree_moves pins moved to tree nets, [llength $tree_cells] leaf buffers and ties added"

# No net that repair leaves alone may now exceed the fanout limit
set crowded {}
foreach item $pending {
    set net [[lindex $item 0] getNet]
    if {[$net isDoNotTouch] && [eco::load_count $net] > $max_fanout} {
        lappend crowded "[$net getName] ([eco::load_count $net])"
    }
}
if {[llength $crowded] > 0} {
    error "eco: nets over the fanout limit: [join [lsort -unique $crowded] {, }]"
}

# ==================================================================
# Scan chains
# ==================================================================

# Root clock port of a clock pin, through buffers and clock gates
proc eco::clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Flop whose scan input a net reaches through repeaters
proc eco::next_flop {net} {
    set found {}
    set nets [list $net]
    for {set k 0} {$k < [llength $nets] && $k < 4096} {incr k} {
        foreach load [[lindex $nets $k] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[eco::is_repeater $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $found] > 1} {
        error "eco: [$net getName] reaches the scan inputs of [llength $found] flops"
    }
    return [lindex $found 0]
}

set chains {}
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
    set chain {}
    set flop [eco::next_flop [[$block findBTerm "scan_in\[$k\]"] getNet]]
    while {$flop ne ""} {
        lappend chain $flop
        if {[llength $chain] > 100000} {
            error "eco: scan chain $k does not end"
        }
        set flop [eco::next_flop [[$flop findITerm Q] getNet]]
    }
    if {[llength $chain] < 2} {
        error "eco: scan chain $k has [llength $chain] flops"
    }
    lappend chains $chain
}

proc eco::flop_point {inst} {
    set name [$inst getName]
    if {[dict exists $::position $name]} {
        return [dict get $::position $name]
    }
    return [$inst getLocation]
}

# New flops by clock and region
set new_flops [dict create]
dict for {name inst} $new_cells {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [eco::clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "eco: new flop $name has no clock from a port"
    }
    dict lappend new_flops [list $clock [eco::region_of $inst]] $inst
}

# Each set is ordered nearest first and spliced between two flops of
# a chain of the same clock and region, where that adds the least
# wire. A chain's first and last flop stay where they are.
set stitched 0
dict for {key flops} $new_flops {
    lassign $key clock region
    set order [list [lindex [lsort -command {apply {{a b} {
            expr {[lindex [eco::flop_point $a] 0] - [lindex [eco::flop_point $b] 0]}}}} $flops] 0]]
    set left [lrange [lsort -command {apply {{a b} {
            expr {[lindex [eco::flop_point $a] 0] - [lindex [eco::flop_point $b] 0]}}}} $flops] 1 end]
    while {[llength $left] > 0} {
        set last [eco::flop_point [lindex $order end]]
        set best 0
        set best_distance Inf
        for {set k 0} {$k < [llength $left]} {incr k} {
            set distance [eco::distance $last [eco::flop_point [lindex $left $k]]]
            if {$distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
        }
        lappend order [lindex $left $best]
        set left [lreplace $left $best $best]
    }

    set choice ""
    set choice_cost Inf
    foreach chain $chains {
        set head [lindex $chain 0]
        if {[eco::clock_port [$head findITerm CLK]] ne $clock || [eco::region_of $head] ne $region} {
            continue
        }
        for {set k 0} {$k < [llength $chain] - 1} {incr k} {
            set a [eco::flop_point [lindex $chain $k]]
            set b [eco::flop_point [lindex $chain [expr {$k + 1}]]]
            foreach way {forward reverse} {
                set path [expr {$way eq "forward" ? $order : [lreverse $order]}]
                set cost [expr {[eco::distance $a [eco::flop_point [lindex $path 0]]]
                                + [eco::distance [eco::flop_point [lindex $path end]] $b]
                                - [eco::distance $a $b]}]
                if {$cost < $choice_cost} {
                    set choice [list [lindex $chain [expr {$k + 1}]] $path]
                    set choice_cost $cost
                }
            }
        }
    }
    if {$choice eq ""} {
        error "eco: no scan chain on $clock in $region for [llength $flops] new flops"
    }
    lassign $choice after path
    set scan_in [$after findITerm SCD]
    set net [$scan_in getNet]
    foreach flop $path {
        eco::connect [$flop findITerm SCD] $net
        set net [eco::output_net $flop Q]
    }
    eco::connect $scan_in $net
    incr stitched [llength $path]
    puts [format "ECO scan: %d flops on %s in %s spliced ahead of %s" [llength $path] $clock $region [$after getName]]
}

# ==================================================================
# Legal places of the tree cells
# ==================================================================

if {[llength $tree_cells] > 0} {
    eco::legalize [lmap name $tree_cells {dict get $new_cells $name}]
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        lassign [dict get $start_cells $name] master x y orient
        if {[list $x $y] ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
            incr moved
        }
    }
}
if {$moved > 0} {
    error "eco: $moved start cells moved or changed"
}
source flow/region_check.tcl

# ==================================================================
# Checks of the edited netlist
# ==================================================================

# Every net that has loads has a driver, and none drives two
set faults {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set drivers [llength [lmap bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set bterm } else { continue }
    }]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$drivers != 1 && ($loads > 0 || [llength [$net getBTerms]] > 0)} {
        lappend faults "[$net getName] has $drivers drivers"
    }
}
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "$name/[[$iterm getMTerm] getName] is open"
        }
    }
}
if {[llength $faults] > 0} {
    error "eco: [llength $faults] faults in the edited netlist: [join [lrange $faults 0 9] {; }]"
}

# ==================================================================
# Routing
# ==================================================================

set rerouted [eco::route_touched $nets_before import]

# New cells and nets take the database's form of their names. Named
# otherwise, they would not match their own names in the written
# netlist, and their nets would lose their parasitics at sign-off.
set renamed 0
dict for {name inst} $new_cells {
    set stored [eco::db_name [$inst getName]]
    if {$stored ne [$inst getName]} {
        $inst rename $stored
        incr renamed
    }
}
foreach net [$block getNets] {
    set stored [eco::db_name [$net getName]]
    if {![dict exists $nets_before [$net getName]] && $stored ne [$net getName]} {
        $net rename $stored
        incr renamed
    }
}
puts "ECO import: $renamed names escaped"

write_db $out_db

set channel [open $::env(REPORTS_DIR)/eco_import.txt w]
puts $channel [format "%-28s %6d" "Cells removed" $removed]
puts $channel [format "%-28s %6d" "Cells added" [dict size $new_cells]]
puts $channel [format "%-28s %6d" "  of these tree cells" [llength $tree_cells]]
puts $channel [format "%-28s %6d" "Pins moved to tree nets" $tree_moves]
puts $channel [format "%-28s %6d" "New flops stitched" $stitched]
puts $channel [format "%-28s %6d" "Start cells moved" $moved]
puts $channel [format "%-28s %6d" "Nets rerouted" $rerouted]
close $channel
set channel [open $folder/new_cells.txt w]
puts $channel [join [lsort [dict keys $new_cells]] \n]
close $channel
puts "ECO import: $removed cells removed, [dict size $new_cells] added, $stitched flops stitched, $rerouted nets rerouted"
