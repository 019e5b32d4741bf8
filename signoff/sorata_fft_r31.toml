# ------------------------------------------------------------------
# sorata_fft_r31.toml  Sign-off of release 3.1, the base with test logic
# ------------------------------------------------------------------

include  = ["signoff/sorata_fft.limits.toml", "signoff/crossings_r31.toml"]
name     = "sorata_fft_r31"
design   = "$r31/design.json"
patience = 3

# Sources, netlist and layout of release 3.1 are made under build/r31
# and the results variant r31. The frozen table compares the outline and
# pins with the final layout of release 1.0 in base.
[vars]
r31     = "build/r31"
results = "build/results/ihp-sg13g2/sorata_fft/r31"
base    = "build/results/ihp-sg13g2/sorata_fft/base"

[files]
synth = "$r31/synth/sorata_fft.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/r31/func.sdc"]

[[mode]]
name = "swoff"
sdc  = ["constraints/r31/swoff.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/r31/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/r31/capture.sdc"]

# ==================================================================
# Macros
# ==================================================================

# Own behavioural models, equal to the PDK's on every pin, which can carry
# a stuck cell for the BIST fault run. They come from the 3.1 bench, whose
# array model also records table writes for the command sweeps.
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["$r31/src/tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv", "$r31/src/tb/sfft_sram_model.sv",
         "$r31/src/tb/sfft_stuck_cell.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["$r31/src/tb/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv", "$r31/src/tb/sfft_sram_model.sv",
         "$r31/src/tb/sfft_stuck_cell.sv"]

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
# Drop-in
# ==================================================================

# Release 3.1 replaces every earlier release in the same place, so its
# ports, pins, pin order and outline are those of release 1.0's final
# layout, which releases 1.1 to 3.0 kept.
[frozen]
start  = "$base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in replacement of releases 1.0 to 3.0"

# ==================================================================
# Release 3.1 target
# ==================================================================

# Peak window power at most that of release 1.0 (178.95 mW in run L5),
# as in release 3.0. The test logic must not raise it, because its
# clocks are closed in function.
[[goal]]
figure = "power_mw"
max    = 179.0
