# ------------------------------------------------------------------
# trial_edits.tcl  Trial edit list resolved on one layout
# ------------------------------------------------------------------

# A trial list names pins alone, so that it fits every layout of the
# 3.0 netlist, whose net names change with each run of the flow. It
# is a script of two commands, run in a safe interpreter:
#   join PIN OTHER   PIN leaves its net for the net of pin OTHER
#   loads FROM TO    every load of the net of pin FROM moves to the
#                    net of pin TO, but for scan data inputs (SCD) and
#                    repeaters that lead to scan data inputs alone, so
#                    that the scan chains stay as stitched
# The result is an edit list of flow/r21/reconnect.tcl that names the
# nets of the layout in TRIAL_START_DB.
source flow/r21/reconnect.tcl

namespace eval trial {
    variable lines {}
}

proc trial::net_of {pin} {
    set net [[r21::find_iterm $pin] getNet]
    if {$net eq "NULL"} {
        error "trial: $pin is on no net"
    }
    return $net
}

proc trial::pin_name {iterm} {
    return "[r21::plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc trial::line {pin from to} {
    lappend trial::lines [format "pin %-64s %-28s %s" "{$pin}" "{$from}" "{$to}"]
}

proc trial::join_net {pin other} {
    set iterm [r21::find_iterm $pin]
    set target [r21::net_name [trial::net_of $other]]
    trial::line [trial::pin_name $iterm] [r21::net_name [$iterm getNet]] $target
}

# A repeater whose output reaches scan data inputs alone, through
# more repeaters, is part of a scan path
proc trial::scan_repeater {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$output getNet] getBTerms]] > 0} {
            return 0
        }
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {[[$load getMTerm] getName] ne "SCD" && ![trial::scan_repeater $load]} {
                return 0
            }
        }
    }
    return 1
}

proc trial::move_loads {from to} {
    set source [trial::net_of $from]
    set target [r21::net_name [trial::net_of $to]]
    if {[llength [$source getBTerms]] > 0} {
        error "trial: [r21::net_name $source] reaches a port, whose load cannot move"
    }
    set moved 0
    foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD" || [trial::scan_repeater $iterm]} {
            continue
        }
        trial::line [trial::pin_name $iterm] [r21::net_name $source] $target
        incr moved
    }
    if {$moved == 0} {
        error "trial: [r21::net_name $source] has no functional load to move"
    }
}

# ==================================================================
# Run
# ==================================================================

read_db $::env(TRIAL_START_DB)

set reader [interp create -safe]
interp alias $reader join {} trial::join_net
interp alias $reader loads {} trial::move_loads
set channel [open $::env(TRIAL_LIST)]
set failed [catch {$reader eval [read $channel]} message]
close $channel
interp delete $reader
if {$failed} {
    error "trial: $::env(TRIAL_LIST): $message"
}
if {[llength $trial::lines] == 0} {
    error "trial: $::env(TRIAL_LIST) lists no edit"
}

set channel [open $::env(TRIAL_EDITS) w]
puts $channel "# Written by flow/r30/trial_edits.tcl from $::env(TRIAL_LIST)"
puts $channel "# on $::env(TRIAL_START_DB); not edited by hand."
puts $channel ""
puts $channel [join $trial::lines \n]
close $channel
puts [join $trial::lines \n]
