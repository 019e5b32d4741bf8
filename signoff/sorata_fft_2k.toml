# ------------------------------------------------------------------
# sorata_fft_2k.toml  Sign-off of Sorata-FFT-2K, release 1.0
# ------------------------------------------------------------------

include  = ["signoff/sorata_fft_2k.limits.toml", "signoff/crossings_fft2k.toml"]
name     = "sorata_fft_2k"
design   = "$fft2k/design.json"
patience = 3

# Sources and netlist of the 2K part are made under build/fft2k, and
# its layout in the results variant base of sorata_fft_2k
[vars]
fft2k   = "build/fft2k"
results = "build/results/ihp-sg13g2/sorata_fft_2k/base"

[files]
synth = "$fft2k/synth/sorata_fft_2k.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ==================================================================
# Modes
# ==================================================================

# Release 3.1's constraints, which find every object by query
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

# The 2K bench's models of the 512-word macros, equal to the PDK's on
# every pin, which can carry a stuck cell for the BIST fault run
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$fft2k/src/tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv", "$fft2k/src/tb/sfft_sram_model.sv",
         "$fft2k/src/tb/sfft_stuck_cell.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$fft2k/src/tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv", "$fft2k/src/tb/sfft_sram_model.sv",
         "$fft2k/src/tb/sfft_stuck_cell.sv"]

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
# Targets of the 2K part
# ==================================================================

# Peak window power at most that of the full part's release 1.0
# (178.95 mW in run L5), as releases 3.0 and 3.1 hold it
[[goal]]
figure = "power_mw"
max    = 179.0
