# ------------------------------------------------------------------
# geometry.tcl  Flanks, channels and logic field of the 2K part
# ------------------------------------------------------------------

# Read in place of flow/geometry.tcl (see redirect.tcl), so that the
# full part's hooks get the 2K figures (in um). The logic field
# between the flanks takes the place of the full part's spine
# (spine_lx and spine_ux), since pins, clock entry and strip caps are
# centred on it.

set block [ord::get_db_block]

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Core and die edges: core_lx, core_ly, core_ux, core_uy and the same
# for the die
foreach {area box} [list core [$block getCoreArea] die [$block getDieArea]] {
    foreach edge {lx ly ux uy} bound {xMin yMin xMax yMax} {
        set ${area}_$edge [to_um [$box $bound]]
    }
}
set core_w [expr {$core_ux - $core_lx}]
set core_h [expr {$core_uy - $core_ly}]

set site   [[lindex [$block getRows] 0] getSite]
set site_w [to_um [$site getWidth]]
set row_h  [to_um [$site getHeight]]

set pin_halo  $::env(FP_PIN_HALO)
set side_gap  $::env(FP_SIDE_GAP)
set foot_gap  $::env(FP_FOOT_GAP)
set table_gap $::env(FP_TABLE_GAP)

# ==================================================================
# Macros
# ==================================================================

# Size of each kind, and its instances by name: the banks buffer by
# buffer, four to a buffer, and the tables in multiplier order
foreach {kind count} {bank 12 table 3} {
    set master [[ord::get_db] findMaster $::env([string toupper $kind]_MACRO)]
    set ${kind}_master $master
    set ${kind}_w [to_um [$master getWidth]]
    set ${kind}_h [to_um [$master getHeight]]
    set found [lsort -dictionary [lmap inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {$inst getName} else continue
    }]]
    if {[llength $found] != $count} {
        error "geometry: [llength $found] instances of [$master getName], $count expected"
    }
    set ${kind}s [lmap name $found {$block findInst $name}]
}

# ==================================================================
# AON strip
# ==================================================================

source flow/fft2k/stack.tcl
set aon_rows [aon_strip_rows $block $core_w $row_h]
set strip_h  [expr {$aon_rows * $row_h}]
set strip_uy [expr {$core_ly + $strip_h}]

# ==================================================================
# Flanks and channels
# ==================================================================

# One bank column at each edge. The field between them stands in for
# the full part's spine.
set flank_x  [list [snap [expr {$core_lx + $side_gap}] $site_w] \
                   [snap [expr {$core_ux - $side_gap - $bank_w}] $site_w]]
set spine_lx [expr {[lindex $flank_x 0] + $bank_w}]
set spine_ux [lindex $flank_x 1]

# Rows south to north, three pairs. Each pair's lower bank is
# mirrored (pins up) and its upper one upright (pins down). The three
# channels take the rows that the foot gap, the macros, the two
# back-to-back gaps and the top gap leave, in equal shares.
set channel_h [expr {floor(($core_uy - $side_gap - $strip_uy - $foot_gap - 6 * $bank_h - 2 * $side_gap)
                           / 3 / $row_h) * $row_h}]
set row_y [flank_rows $strip_uy $bank_h $channel_h $row_h]
while {[lindex $row_y 5] + $bank_h + $side_gap > $core_uy + 1e-6} {
    set channel_h [expr {$channel_h - $row_h}]
    set row_y [flank_rows $strip_uy $bank_h $channel_h $row_h]
}

if {$channel_h < ceil($::env(FP_CHANNEL_HEIGHT) / $row_h) * $row_h} {
    error "geometry: channels of [format %.1f $channel_h] um, under FP_CHANNEL_HEIGHT $::env(FP_CHANNEL_HEIGHT) um"
}

# The tables stand in a row at the north of the field, their pin
# edges level with those of the top banks
set tables_w [expr {3 * $table_w + 2 * $table_gap}]
if {$tables_w + 2 * $side_gap > $spine_ux - $spine_lx} {
    error "geometry: the three tables do not fit the field of [format %.1f [expr {$spine_ux - $spine_lx}]] um"
}
set table_x {}
set x [snap [expr {($spine_lx + $spine_ux - $tables_w) / 2}] $site_w]
foreach inst $tables {
    lappend table_x $x
    set x [snap [expr {$x + $table_w + $table_gap}] $site_w]
}
