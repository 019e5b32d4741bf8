# ------------------------------------------------------------------
# beside.tcl  Registers wired to a macro's functional pins
# ------------------------------------------------------------------

# Only the data paths count: a flop's Q to the macro's address, data
# and enable pins, and the macro's read data to a flop's D, through
# buffers and inverters alone. Scan inputs, BIST pins and the clock
# are not followed, since they would take in flops that merely share
# a net with the macro's registers.

namespace eval beside {
    variable inputs  {^[AB]_(ADDR|DIN|MEN|WEN|REN)(\[\d+\])?$}
    variable outputs {^[AB]_DOUT(\[\d+\])?$}
    variable depth   3

    proc is_flop {inst} {
        return [string match sg13g2_*df* [[$inst getMaster] getName]]
    }

    proc is_repeater {inst} {
        return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
    }

    proc pin_name {iterm} {
        return [[$iterm getMTerm] getName]
    }

    # Flop whose Q reaches the net, if any
    proc launch {net level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $level > $beside::depth} {
            return {}
        }
        set inst [$driver getInst]
        if {[is_flop $inst] && [pin_name $driver] eq "Q"} {
            return [list $inst]
        }
        if {[is_repeater $inst]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                return [launch $input [expr {$level + 1}]]
            }
        }
        return {}
    }

    # Flops whose D the net reaches
    proc capture {net level} {
        set found {}
        if {$level > $beside::depth} {
            return $found
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[is_flop $inst] && [pin_name $load] eq "D"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend found {*}[capture [$pin getNet] [expr {$level + 1}]]
                    }
                }
            }
        }
        return $found
    }
}

proc registers_beside {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [beside::pin_name $iterm]
        if {[regexp $beside::inputs $pin]} {
            lappend found {*}[beside::launch $net 0]
        } elseif {[regexp $beside::outputs $pin]} {
            lappend found {*}[beside::capture $net 0]
        }
    }
    return [lsort -unique $found]
}
