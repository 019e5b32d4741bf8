# ------------------------------------------------------------------
# macro_regions.tcl  Fences for each memory wrapper's registers
# ------------------------------------------------------------------

# Sourced by macros.tcl once the macros stand, and after the scan
# swap, so that the fences are sized for the scan flops.

# The registers of each sfft_bank_ram and sfft_twiddle_ram (write
# enable, address and data, read capture, BIST fail) are fenced in
# a strip of rows in front of their macro's pin edge, beyond the
# halo. Left to the placer, they drifted into the spine, and every
# data bit then ran the length of a rib twice.

set fence_density $::env(FP_FENCE_DENSITY)

proc is_register {inst} {
    return [regexp {^sg13g2_(s?df|slgcp|dl)} [[$inst getMaster] getName]]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# Registers of the wrapper, found by name. Synthesis merges their
# enable and select logic with the crossbar's, so no gate is fenced.
proc wrapper_registers {block prefix} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string first "${prefix}." [$inst getName]] == 0 && [is_register $inst]} {
            lappend registers $inst
        }
    }
    return $registers
}

# ==================================================================
# One fence per macro
# ==================================================================

set fenced 0
foreach macro [concat $banks $tables] {
    set macro_name [$macro getName]
    if {![regexp {^(.*)\.u_macro$} $macro_name -> prefix]} {
        error "macro_regions: $macro_name is not the u_macro of a wrapper"
    }
    set members [wrapper_registers $block $prefix]
    if {[llength $members] == 0} {
        error "macro_regions: no registers found in $prefix"
    }

    set area 0.0
    foreach inst $members {
        set area [expr {$area + [cell_area $inst]}]
    }

    # Across the macro's full width, as deep as the density asks
    set box    [$macro getBBox]
    set left   [to_um [$box xMin]]
    set right  [to_um [$box xMax]]
    set rows   [expr {int(ceil($area / $fence_density / ($right - $left) / $row_h))}]
    set depth  [expr {$rows * $row_h}]
    if {[$macro getOrient] eq "R0"} {
        set top    [expr {floor(([to_um [$box yMin]] - $pin_halo - $core_ly) / $row_h) * $row_h + $core_ly}]
        set bottom [expr {$top - $depth}]
    } else {
        set bottom [expr {ceil(([to_um [$box yMax]] + $pin_halo - $core_ly) / $row_h) * $row_h + $core_ly}]
        set top    [expr {$bottom + $depth}]
    }

    set region_name "fence_[string map {. _ \\ {} [ _ ] {}} $prefix]"
    set region [odb::dbRegion_create $block $region_name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]
    set group [odb::dbGroup_create $region $region_name]
    foreach inst $members {
        $group addInst $inst
    }

    puts [format "Fence %-28s %3d cells, %6.0f um2, %2d rows at y %.2f to %.2f um" \
              $region_name [llength $members] $area $rows $bottom $top]
    incr fenced
}
puts "Macro fences: $fenced"
