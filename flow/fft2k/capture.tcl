# ------------------------------------------------------------------
# capture.tcl  Read capture registers fixed at their DOUT pins
# ------------------------------------------------------------------

# Sourced by macros.tcl once the fences stand. In release 3.1 the
# fence let a capture register land up to 640 um from its DOUT pin,
# and repair buffered 37 of those nets. Here each capture register is
# fixed in the fence row nearest the macro, under its own pin, and
# its DOUT net is put under dont_touch, so that no repair cell enters
# the read path.

proc fence_box {macro} {
    regexp {^(.*)\.u_macro$} [$macro getName] -> prefix
    set region [[ord::get_db_block] findRegion "fence_[string map {. _ \\ {} [ _ ] {}} $prefix]"]
    if {$region eq "NULL"} {
        error "capture: no fence for [$macro getName]"
    }
    return [lindex [$region getBoundaries] 0]
}

proc fence_depth {macro} {
    set box [fence_box $macro]
    return [to_um [expr {[$box yMax] - [$box yMin]}]]
}

# Nets between a wrapper (its cells and its macro) and the rest
proc channel_wires {macro} {
    regexp {^(.*)\.u_macro$} [$macro getName] -> prefix
    set inside [dict create]
    set members [list $macro]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "${prefix}." [$inst getName]] == 0} {
            lappend members $inst
        }
    }
    foreach inst $members {
        dict set inside [$inst getName] 1
    }
    set crossing [dict create]
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set outside [expr {[llength [$net getBTerms]] > 0}]
            foreach other [$net getITerms] {
                if {![dict exists $inside [[$other getInst] getName]]} {
                    set outside 1
                    break
                }
            }
            if {$outside} {
                dict set crossing [$net getName] 1
            }
        }
    }
    return [dict size $crossing]
}

proc row_at_y {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return $row
        }
    }
    return "NULL"
}

proc place_capture_registers {macros} {
    set block  [ord::get_db_block]
    set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
    set origin [[$block getCoreArea] xMin]
    set placed 0
    set nets   0
    foreach macro $macros {
        set box [fence_box $macro]

        # Each DOUT pin's loads, which must all be registers
        set wanted {}
        foreach iterm [$macro getITerms] {
            if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
            foreach load [$net getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                set inst [$load getInst]
                if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "D"} {
                    error "capture: [$net getName] from [$macro getName] reaches [$inst getName]/[[$load getMTerm] getName],\
                           which is no register's D"
                }
                lappend wanted [list $pin_x $inst]
            }
            $net setDoNotTouch 1
            incr nets
        }
        set wanted [lsort -integer -index 0 $wanted]

        # The table's DOUT pins stand closer than a register is wide,
        # so its registers alternate over as many rows as that takes,
        # nearest the macro first
        set widest  0
        set closest [$box getDX]
        set last    ""
        foreach item $wanted {
            lassign $item pin_x inst
            set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
            if {$last ne ""} {
                set closest [expr {min($closest, $pin_x - $last)}]
            }
            set last $pin_x
        }
        set rows [expr {max(1, int(ceil(double($widest) / max($closest, 1))))}]

        set next [lrepeat $rows [$box xMin]]
        set index 0
        foreach item $wanted {
            lassign $item pin_x inst
            set row_index [expr {$index % $rows}]
            set y [expr {[$macro getOrient] eq "R0" ? [$box yMax] - ($row_index + 1) * $row_h
                                                     : [$box yMin] + $row_index * $row_h}]
            set row [row_at_y $y]
            if {$row eq "NULL" || $y < [$box yMin] || $y + $row_h > [$box yMax]} {
                error "capture: no fence row $row_index on the pin side of [$macro getName]"
            }
            set width [[$inst getMaster] getWidth]
            set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site_w) * $site_w}]
            set x [expr {max($x, [lindex $next $row_index])}]
            if {$x + $width > [$box xMax]} {
                error "capture: [$inst getName] does not fit the fence of [$macro getName]"
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lset next $row_index [expr {$x + $width}]
            incr placed
            incr index
        }
    }
    puts "Read capture: $placed registers fixed at their DOUT pins, $nets DOUT nets under dont_touch"
}
