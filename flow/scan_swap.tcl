# ------------------------------------------------------------------
# scan_swap.tcl  Flip-flops replaced by their scan twins
# ------------------------------------------------------------------

# Runs right after the floorplan, before the grid and placement.
# SCE joins scan_en now, SCD only when the chains are stitched after
# the first global placement.

set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![string match sg13g2_df* $name]} {
        continue
    }
    set twin [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
    if {$twin eq "NULL"} {
        error "scan_swap: $name has no scan twin"
    }

    # The twin has two more pins, so the cell is made anew under the
    # same name, in the same group, with the same connections.
    set inst_name [$inst getName]
    set group     [$inst getGroup]
    set pins      {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

puts "Scan swap: $swapped flip-flops"
