# ------------------------------------------------------------------
# sorata_fft_r21.toml  Sign-off of release 2.1, the metal-only ECO
# ------------------------------------------------------------------

include  = ["signoff/sorata_fft.limits.toml", "signoff/crossings_r21.toml"]
name     = "sorata_fft_r21"
design   = "$r21/design.json"
patience = 3

# The change's sources and reference netlist are made under build/r21,
# and its layout in the results variant r21, from the final layout of
# release 2.0 in r20. A copy elsewhere is judged with -D r21=FOLDER
# -D results=FOLDER -D r20=FOLDER.
[vars]
r21     = "build/r21"
results = "build/results/ihp-sg13g2/sorata_fft/r21"
r20     = "build/results/ihp-sg13g2/sorata_fft/r20"

# The reference is the patched RTL synthesized, which holds only the
# spares that the change leaves unused.
[files]
synth = "$r21/synth/sorata_fft.v"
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
# a stuck cell for the BIST fault run. They come from the 2.1 bench, whose
# array model also records table writes for the command sweeps.
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["$r21/src/tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv", "$r21/src/tb/sfft_sram_model.sv",
         "$r21/src/tb/sfft_stuck_cell.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["$r21/src/tb/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv", "$r21/src/tb/sfft_sram_model.sv",
         "$r21/src/tb/sfft_stuck_cell.sv"]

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
# Frozen layout of release 2.0
# ==================================================================

# Only wires and vias on Metal1 to Metal5 may change. Cells, fill and
# the supply layers above Metal5 stay as release 2.0 left them.
[frozen]
start  = "$r20/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only change on the signed-off layout of release 2.0"

# ==================================================================
# ECO targets
# ==================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The 38 nets of the edit list, the tie nets of the taken inputs
# included, and the neighbours that the router moves aside to fit
# them (11 on the first 2.0 layout)
[[goal]]
figure = "nets_rerouted"
max    = 100
