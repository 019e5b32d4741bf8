# ------------------------------------------------------------------
# gate_picture.tcl  Layout picture with clock gates and their branches
# ------------------------------------------------------------------

# openroad -gui flow/r30/gate_picture.tcl, with DEF_FILE and
# IMAGE_FILE set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
read_def $::env(DEF_FILE)

# ==================================================================
# Branches
# ==================================================================

# Cells below a gate's output, through the tree's repeaters but not
# through the next gate, which marks its own branch
proc branch_cells {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                lappend found $inst
                if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Highlight group by kind of gate: the free gate's always-clocked
# branch, banks and twiddle tables, other SW gates, AON gates on
# hclk, and the spares' own gates. The root gate's branch is all of
# SW, so only the gate itself is marked.
set kinds {free bank sw aon spare}
set marked [dict create]
foreach kind $kinds {
    dict set marked $kind [list 0 0]
}
foreach gate [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
        continue
    }
    set name [$gate getName]
    if {[string match u_aon.u_root_gate.* $name]} {
        gui::highlight_inst $name 0
        continue
    }
    if {[string match u_aon.u_free_gate.* $name]} {
        gui::highlight_inst $name [lsearch -exact $kinds free]
        continue
    }
    if {[string match u_aon.u_free_gate_2.* $name]} {
        set kind free
    } elseif {[regexp {\.g_(dsp_)?spare\\?\[} $name]} {
        set kind spare
    } elseif {[regexp {^u_sw\.g_(bank|twiddle)\\?\[} $name]} {
        set kind bank
    } elseif {[string match u_sw.* $name]} {
        set kind sw
    } else {
        set kind aon
    }
    set group [lsearch -exact $kinds $kind]
    gui::highlight_inst $name $group
    set cells [branch_cells $gate]
    foreach inst $cells {
        gui::highlight_inst [$inst getName] $group
    }
    lassign [dict get $marked $kind] gates count
    dict set marked $kind [list [incr gates] [expr {$count + [llength $cells]}]]
}

# An error would leave the window open, so the script ends itself
# and writes no picture
if {[lindex [dict get $marked free] 0] != 1} {
    puts "gate_picture: no free gate in $::env(DEF_FILE)"
    exit 1
}
dict for {kind figures} $marked {
    puts [format "Gate picture: %-5s group %d, %3d gates, %5d cells in their branches" $kind \
              [lsearch -exact $kinds $kind] {*}$figures]
}

source flow/save_image.tcl
exit
