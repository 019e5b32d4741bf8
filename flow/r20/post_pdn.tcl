# ------------------------------------------------------------------
# post_pdn.tcl  Supply pins, spare clusters, room in the AON strip
# ------------------------------------------------------------------

# The spares' supply pins are set here, by region, while they are
# open to changes. Later supply passes find them right.
source flow/r20/spares.tcl
unlock_spares
source flow/supplies.tcl
source flow/r20/spare_place.tcl
lock_spares

# Release 1.1's ECO found the rows around the AHB registers full. A
# cap on the cell density of the strip under the spine spreads its
# logic along the strip, so that a later change finds free sites
# beside the registers. The cap steers global placement only, and
# detail_place_start.tcl removes it, because the legalizer counts
# every fixed cell under it as misplaced.
create_blockage -region [list $spine_lx $core_ly $spine_ux $strip_uy] -max_density $::env(FP_AON_DENSITY)
