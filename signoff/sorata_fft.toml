# ------------------------------------------------------------------
# sorata_fft.toml  Sign-off configuration of the flat block
# ------------------------------------------------------------------

include  = ["signoff/sorata_fft.limits.toml", "signoff/crossings.toml"]
name     = "sorata_fft"
design   = "design.json"
patience = 3

# A copy of a run's results is judged with -D results=FOLDER -D synth=FILE
[vars]
results = "build/results/ihp-sg13g2/sorata_fft/base"
synth   = "build/synth/sorata_fft.v"

[files]
synth = "$synth"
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
# a stuck cell for the BIST fault run
[[macro]]
name  = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv", "tb/sfft_sram_model.sv", "tb/sfft_stuck_cell.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv", "tb/sfft_sram_model.sv", "tb/sfft_stuck_cell.sv"]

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
