# ------------------------------------------------------------------
# post_pdn.tcl  Supply pins, spare clusters, clock entry, AON room
# ------------------------------------------------------------------

# The grid clusters follow release 2.0's rule, grid and mix, so its
# placement script runs as it is. It loads release 2.0's names, which
# match the grid clusters alone, and the names of 3.0 are loaded
# again after it. The observation cells are open while their supply
# pins are joined.
source flow/r31/test_logic.tcl
set_observation_cells_kept 0
source flow/r30/spares.tcl
unlock_spares
source flow/supplies.tcl
source flow/r20/spare_place.tcl
source flow/r30/spares.tcl
source flow/r31/clock_entry.tcl
lock_spares
set_observation_cells_kept 1

# A cap on the cell density of the strip under the spine spreads the
# AHB logic along the strip, so that a later change finds free sites
# beside the registers. detail_place_start.tcl removes it again.
create_blockage -region [list $spine_lx $core_ly $spine_ux $strip_uy] -max_density $::env(FP_AON_DENSITY)
