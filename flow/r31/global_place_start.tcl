# ------------------------------------------------------------------
# global_place_start.tcl  Release 3.0's trees and a scan_en trunk
# ------------------------------------------------------------------

# In release 3.1 scan_en also enters the clamp enables, whose gates
# keep no name of u_aon after synthesis. The regions of such cells
# are set now, so that the scan_en tree takes them among its AON
# loads, and not among the SW ones, before release 3.0's trees are
# built.
source flow/domains.tcl
source flow/r30/global_place_start.tcl

set block [ord::get_db_block]
set strip [lindex [[$block findRegion AON] getBoundaries] 0]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set dbu   [$block getDbUnitsPerMicron]

# ==================================================================
# scan_en trunk
# ==================================================================

# The tree of flow/scan_enable.tcl ends in eight top buffers, six in
# the strip and two in the spine, all on the port's own net. The
# timing-driven placement then buffered that net as a chain of its
# own, three to four cells ahead of the tree. One strong buffer at
# the centre of the top level drives it instead, and is frozen with
# the tree, so that the port's net has a single load. Hold repair at
# global routing then put three buffers on the port's net, the one
# net of the tree left free, which delays scan_en at every flop, so
# that net is frozen too.
set port  [[$block findBTerm scan_en] getNet]
set loads [tree_loads $port]
if {[llength $loads] == 0} {
    error "global_place_start: scan_en drives no tree"
}
set trunk     [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_en_trunk]
set trunk_net [odb::dbNet_create $block scan_en_trunk_net]
foreach item $loads {
    set load [lindex $item 2]
    set inst [$load getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $trunk_net
    $inst setDoNotTouch $kept
}
[$trunk findITerm A] connect $port
[$trunk findITerm X] connect $trunk_net
lassign [cluster_center $loads] trunk_x trunk_y
set trunk_y [expr {min(max($trunk_y, [$strip yMin]), [$strip yMax] - 2 * $row_h)}]
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
[$block findGroup AON] addInst $trunk
connect_new_cell $trunk AON
freeze_tree scan_en
$port setDoNotTouch 1
puts [format "scan_en trunk: %d top-level loads, buffer at (%.1f, %.1f) um" [llength $loads] \
          [expr {double($trunk_x) / $dbu}] [expr {double($trunk_y) / $dbu}]]
