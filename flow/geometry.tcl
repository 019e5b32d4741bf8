# ------------------------------------------------------------------
# geometry.tcl  Spine, ribs and AON strip from the core
# ------------------------------------------------------------------

# Every floorplan hook sources this after the core exists, so that
# pins, macros, regions and grid share one set of figures (in um).

set block [ord::get_db_block]

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core      [$block getCoreArea]
set core_lx   [to_um [$core xMin]]
set core_ly   [to_um [$core yMin]]
set core_ux   [to_um [$core xMax]]
set core_uy   [to_um [$core yMax]]
set core_w    [expr {$core_ux - $core_lx}]
set core_h    [expr {$core_uy - $core_ly}]

set die       [$block getDieArea]
set die_lx    [to_um [$die xMin]]
set die_ly    [to_um [$die yMin]]
set die_ux    [to_um [$die xMax]]
set die_uy    [to_um [$die yMax]]

set site      [[lindex [$block getRows] 0] getSite]
set site_w    [to_um [$site getWidth]]
set row_h     [to_um [$site getHeight]]

set pin_halo   $::env(FP_PIN_HALO)
set side_gap   $::env(FP_SIDE_GAP)
set column_gap $::env(FP_COLUMN_GAP)

# ==================================================================
# Macros
# ==================================================================

set bank_master  [[ord::get_db] findMaster $::env(BANK_MACRO)]
set table_master [[ord::get_db] findMaster $::env(TABLE_MACRO)]
set bank_w       [to_um [$bank_master getWidth]]
set bank_h       [to_um [$bank_master getHeight]]
set table_w      [to_um [$table_master getWidth]]
set table_h      [to_um [$table_master getHeight]]

# Sorted by name, the banks come buffer by buffer, four to a buffer,
# and the tables in multiplier order.
set banks  {}
set tables {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $bank_master} {
        lappend banks [list [$inst getName] $inst]
    } elseif {$master eq $table_master} {
        lappend tables [list [$inst getName] $inst]
    }
}
set banks  [lmap entry [lsort -dictionary -index 0 $banks]  {lindex $entry 1}]
set tables [lmap entry [lsort -dictionary -index 0 $tables] {lindex $entry 1}]
if {[llength $banks] != 12 || [llength $tables] != 3} {
    error "geometry: expected 12 $::env(BANK_MACRO) and 3 $::env(TABLE_MACRO), found [llength $banks] and [llength $tables]"
}

# ==================================================================
# AON strip
# ==================================================================

# The strip spans the south edge. Its cells are spread at about a
# third of its area, and it holds an even number of rows so that its
# upper edge falls on a VSS rail, which both regions share.
set aon_area 0.0
foreach inst [$block getInsts] {
    if {[string match u_aon.* [$inst getName]]} {
        set master [$inst getMaster]
        set aon_area [expr {$aon_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}
set aon_rows [expr {int(ceil($aon_area / (0.35 * $core_w * $row_h)))}]
set aon_rows [expr {max($aon_rows, $::env(FP_AON_ROWS))}]
set aon_rows [expr {$aon_rows + $aon_rows % 2}]
set strip_h  [expr {$aon_rows * $row_h}]
set strip_uy [expr {$core_ly + $strip_h}]

# ==================================================================
# Wings and spine
# ==================================================================

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Two macro columns on each side of the spine, with a routing
# channel between them
set west_x [list [snap [expr {$core_lx + $side_gap}] $site_w] \
                 [snap [expr {$core_lx + $side_gap + $column_gap + $bank_w}] $site_w]]
set east_x [list [snap [expr {$core_ux - $side_gap - $column_gap - 2 * $bank_w}] $site_w] \
                 [snap [expr {$core_ux - $side_gap - $bank_w}] $site_w]]
set spine_lx [expr {[lindex $west_x 1] + $bank_w}]
set spine_ux [lindex $east_x 0]
set spine_w  [expr {$spine_ux - $spine_lx}]

# Rows south to north: one pair facing rib A, one pair facing rib B.
# What the macros and gaps leave goes to the two ribs.
set rib_h  [expr {($core_h - $strip_h - 3 * $side_gap - 4 * $bank_h) / 2}]
set row_y  {}
lappend row_y [snap [expr {$strip_uy + $side_gap}] $row_h]
lappend row_y [snap [expr {[lindex $row_y 0] + $bank_h + $rib_h}] $row_h]
lappend row_y [snap [expr {[lindex $row_y 1] + $bank_h + $side_gap}] $row_h]
lappend row_y [snap [expr {[lindex $row_y 2] + $bank_h + $rib_h}] $row_h]

if {$rib_h < 2 * $pin_halo + 40} {
    error "geometry: ribs of [format %.1f $rib_h] um leave no room inside the pin halos"
}
if {$spine_w < 300} {
    error "geometry: a spine of [format %.1f $spine_w] um is too narrow"
}
if {3 * $table_w + 2 * $side_gap > 2 * $bank_w + $column_gap} {
    error "geometry: the three tables do not fit one wing"
}
