# ------------------------------------------------------------------
# detail_place_start.tcl  Mouth density caps removed, then 2.0's
# ------------------------------------------------------------------

# The caps on cell density across each rib's mouth spread the logic
# there in global placement, at 20 to 25% under a cap of 35%. The
# legalizer takes a capped area as closed, though, and on the 3.0
# layouts it moved every cell out of it, onto rows at 100 to 140%
# along the cap's edges, the densest beside the lower right corner of
# bank 1. There the spine's west corridor stood at its capacity. The
# caps are removed here, as the strip's is, so that the legalizer
# keeps the spread that the placement made. The 2K part caps its
# channels' mouths in the same way.
set block   [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == $::env(FP_MOUTH_DENSITY)} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != $::env(FP_MOUTH_CAPS)} {
    error "detail_place_start: $removed density caps of the mouths found, $::env(FP_MOUTH_CAPS) expected"
}
puts "Mouths: $removed density caps removed ahead of legalization"

source flow/r20/detail_place_start.tcl
