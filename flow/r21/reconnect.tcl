# ------------------------------------------------------------------
# reconnect.tcl  Spare cell connections of a metal-only change
# ------------------------------------------------------------------

namespace eval r21 {}

# ==================================================================
# Edit list
# ==================================================================

# The list is a script of two commands, run in a safe interpreter:
#   net NAME               a net to create
#   pin INST/PIN FROM TO   the net the pin is on now, and the one it
#                          goes to, where - is an open pin
proc r21::read_edits {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel

    set ::r21::listed [dict create nets {} edits {}]
    set reader [interp create -safe]
    interp alias $reader net {} r21::listed_net
    interp alias $reader pin {} r21::listed_pin
    set failed [catch {$reader eval $text} message]
    interp delete $reader
    if {$failed} {
        error "r21: $file: $message (a name with brackets must stand in braces)"
    }
    if {[llength [dict get $::r21::listed edits]] == 0} {
        error "r21: $file lists no edit"
    }
    return $::r21::listed
}

proc r21::listed_net {name} {
    dict lappend ::r21::listed nets $name
}

proc r21::listed_pin {pin from to} {
    dict lappend ::r21::listed edits [dict create pin $pin from $from to $to]
}

# The database keeps a bracket inside a name escaped, as the netlist
# reader stores it, while the edit list has the plain form.
proc r21::escaped {name} {
    set plain [string map {"\\[" "[" "\\]" "]"} $name]
    return [string map {"[" "\\[" "]" "\\]"} $plain]
}

proc r21::plain {name} {
    return [string map {"\\[" "[" "\\]" "]"} $name]
}

proc r21::find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [r21::escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "r21: no instance $name"
    }
    return $inst
}

proc r21::find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [r21::escaped $name]]
    }
    return $net
}

proc r21::net_name {net} {
    if {$net eq "NULL"} {
        return -
    }
    return [r21::plain [$net getName]]
}

proc r21::find_iterm {pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        error "r21: $pin is not of the form INSTANCE/PIN"
    }
    set inst [r21::find_inst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "r21: [$inst getName] ([[$inst getMaster] getName]) has no pin [string range $pin [expr {$slash + 1}] end]"
    }
    return $iterm
}

# ==================================================================
# Cells as they stand
# ==================================================================

# Master, place, orientation and status of every instance, fill and
# taps included
proc r21::cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# No cell may be added, removed, moved, turned or resized
proc r21::compare_cells {before after} {
    set faults {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend faults "removed $name"
        } elseif {[dict get $after $name] ne $state} {
            lappend faults "changed $name: $state -> [dict get $after $name]"
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend faults "added $name ([lindex $state 0])"
        }
    }
    if {[llength $faults] > 0} {
        error "r21: [llength $faults] cell changes in a metal-only edit: [join [lrange $faults 0 9] {; }]"
    }
    puts "r21: [dict size $after] cells, none added, removed, moved or resized"
}

# ==================================================================
# Edits
# ==================================================================

# A cell or net under dont_touch takes no new connection, so the mark
# is lifted for the edit and set again after it.
proc r21::with_touch {objects body} {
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

# Every pin is checked against its "from" net before any is moved, so
# that a list written for another database changes nothing.
proc r21::apply {edits} {
    set block [ord::get_db_block]
    set new_nets [dict get $edits nets]

    set moves {}
    set mismatches {}
    foreach edit [dict get $edits edits] {
        set pin [dict get $edit pin]
        set iterm [r21::find_iterm $pin]
        set now [r21::net_name [$iterm getNet]]
        if {$now ne [dict get $edit from]} {
            lappend mismatches "$pin is on $now, the list says [dict get $edit from]"
        }
        set target [dict get $edit to]
        if {$target ne "-" && $target ni $new_nets && [r21::find_net $target] eq "NULL"} {
            error "r21: $pin goes to $target, which neither exists nor is listed as new"
        }
        lappend moves [list $pin $iterm $target]
    }
    if {[llength $mismatches] > 0} {
        error "r21: the edit list does not fit this database: [join $mismatches {; }]"
    }

    foreach name $new_nets {
        if {[r21::find_net $name] ne "NULL"} {
            error "r21: new net $name exists already"
        }
        odb::dbNet_create $block $name
    }

    set touched_nets [dict create]
    set touched_insts [dict create]
    foreach move $moves {
        lassign $move pin iterm target
        set old [$iterm getNet]
        set net [expr {$target eq "-" ? "NULL" : [r21::find_net $target]}]
        r21::with_touch [list $old $net [$iterm getInst]] {
            if {$old ne "NULL"} {
                $iterm disconnect
                dict set touched_nets [$old getName] 1
            }
            if {$net ne "NULL"} {
                $iterm connect $net
                dict set touched_nets [$net getName] 1
            }
        }
        dict set touched_insts [[$iterm getInst] getName] 1
        puts "r21: $pin [r21::net_name $old] -> $target"
    }

    # A net left with no pin goes. One that keeps only its driver stays,
    # as the open outputs of the spares have nets of their own.
    set removed {}
    foreach name [dict keys $touched_nets] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            lappend removed $name
            puts "r21: [r21::plain $name] has no pin left and is removed"
            $net setDoNotTouch 0
            odb::dbNet_destroy $net
            dict unset touched_nets $name
        }
    }

    r21::check_nets [dict keys $touched_nets]
    r21::check_inputs [dict keys $touched_insts]
    return [dict create nets [dict keys $touched_nets] removed $removed insts [dict keys $touched_insts]]
}

# ==================================================================
# Checks of the edited netlist
# ==================================================================

# Drivers and loads of a net; a port that comes in drives it
proc r21::ends {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        switch [$iterm getIoType] {
            OUTPUT  { incr drivers }
            INPUT   { incr loads }
            default { incr drivers; incr loads }
        }
    }
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT   { incr drivers }
            OUTPUT  { incr loads }
            default { incr drivers; incr loads }
        }
    }
    return [list $drivers $loads]
}

proc r21::check_nets {names} {
    set block [ord::get_db_block]
    set faults {}
    foreach name $names {
        lassign [r21::ends [$block findNet $name]] drivers loads
        if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
            lappend faults "[r21::plain $name] has $drivers drivers and $loads loads"
        }
    }
    if {[llength $faults] > 0} {
        error "r21: badly driven nets after the edits: [join $faults {; }]"
    }
}

# Every signal input of an edited cell is on a net, and every edited
# cell keeps a net on some pin. A cell with none is taken as removed
# by the frozen check, so an output that the change frees needs a net
# of its own, such as the one its partner leaves.
proc r21::check_inputs {names} {
    set open {}
    set bare {}
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        set connected 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$iterm getNet] ne "NULL"} {
                incr connected
            } elseif {[$iterm getIoType] eq "INPUT"} {
                lappend open [r21::plain $name]/[[$iterm getMTerm] getName]
            }
        }
        if {$connected == 0} {
            lappend bare [r21::plain $name]
        }
    }
    if {[llength $open] > 0} {
        error "r21: inputs left open by the edits: [join $open {, }]"
    }
    if {[llength $bare] > 0} {
        error "r21: cells left with no net at all: [join $bare {, }]"
    }
}
