# ------------------------------------------------------------------
# sorata_fft_eco.toml  Sign-off of release 1.1, the functional ECO
# ------------------------------------------------------------------

include  = ["signoff/sorata_fft.limits.toml", "signoff/crossings_eco.toml", "signoff/sorata_fft_eco_frozen.toml"]
name     = "sorata_fft_eco"
design   = "$eco/design.json"
patience = 3

# The ECO's sources, netlist and layout are made by make eco under
# build/eco and the results variant eco. A copy elsewhere is judged
# with -D eco=FOLDER -D results=FOLDER -D base=FOLDER.
[vars]
eco     = "build/eco"
results = "build/results/ihp-sg13g2/sorata_fft/eco"
base    = "build/results/ihp-sg13g2/sorata_fft/base"

[files]
synth = "$eco/synth/sorata_fft.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "swoff"
sdc  = ["constraints/swoff.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ==================================================================
# Macros
# ==================================================================

# Own behavioural models, equal to the PDK's on every pin, which can carry
# a stuck cell for the BIST fault run. They come from the patched bench,
# whose array model also records table writes for the command sweep.
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["$eco/src/tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv", "$eco/src/tb/sfft_sram_model.sv",
         "$eco/src/tb/sfft_stuck_cell.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["$eco/src/tb/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv", "$eco/src/tb/sfft_sram_model.sv",
         "$eco/src/tb/sfft_stuck_cell.sv"]

# ==================================================================
# Power: the overlap window of fill, drain and transform
# ==================================================================

[power]
workload = "test=workload"
mode     = "func"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

[decks]
extra_rules = false

# ==================================================================
# ECO targets
# ==================================================================

# No start cell moves. The other bounds leave room over the edit list
# of the patch for the tree buffers, ties and repair cells that the
# layout adds to the new cones.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "cells_removed"
max    = 400

[[goal]]
figure = "cells_resized"
max    = 50

[[goal]]
figure = "nets_rerouted"
max    = 2000
