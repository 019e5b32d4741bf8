# ------------------------------------------------------------------
# config.mk  Layout settings of Sorata-FFT-2K by flow stage
# ------------------------------------------------------------------

# Release 3.1's settings, with the 2K netlist, macros and outline
include flow/r31/config.mk

export DESIGN_NAME     = sorata_fft_2k
export DESIGN_NICKNAME = sorata_fft_2k
export FLOW_VARIANT    = base

# Runs repeat exactly at this thread count and the flow's seed
export NUM_CORES = 6

# The repair after the clock tree ended on a destroyed net when it
# rebuilt logic cones for pin swaps in the 2K netlist, so pins keep
# their order
export SKIP_PIN_SWAP = 1

# With the stitch of scan_stitch.tcl the repair after the clock tree,
# with no setup violation left to mend, removed 1,127 buffers and left
# an instance pin on a net that it had destroyed, on which the region
# pass after it stopped. Repair keeps the buffers that placement made.
export SKIP_BUFFER_REMOVAL = 1

# ==================================================================
# Macros and netlist
# ==================================================================

export BANK_MACRO  = RM_IHPSG13_2P_512x32_c2_bm_bist
export TABLE_MACRO = RM_IHPSG13_1P_512x32_c2_bm_bist

FFT2K_NETLIST ?= build/fft2k/synth/sorata_fft_2k.v
export SYNTH_NETLIST_FILES = $(FFT2K_NETLIST)

# Release 3.1's constraints serve unchanged: the 2K part keeps its
# ports, clocks, modes and the names of its spares and test logic.
export SDC_FILE = constraints/r31/flow.sdc
export FLOW_SDC = constraints/r31/flow.sdc

# ==================================================================
# Floorplan
# ==================================================================

# The outline is sized from the netlist's area at 52% and 1.6:1, as
# release 1.0's was, and then grown north if the flank stack needs
# more height, within the die limit below (um2).
export DIE_AREA  =
export CORE_AREA =
export FP_DIE_LIMIT = 6100000

# Channel between the pin edges of a bank pair, at least, in whole
# rows (um). Counted at the trial floorplan, each bank wrapper fences
# 94 registers and gates (5,871 um2) at the fence density across its
# 685.49 um bank, which takes 5 rows (18.9 um). A channel holds two
# such fences between its two 40 um keep-outs, and a spare cluster of
# 3 rows (11.3 um) between the fences: 129.1 um. Its two wrappers send
# 308 to 316 wires to the field, which take about 80 um of the channel's
# Metal3 and Metal5 after the router's reserves, so the cells bind.
# The outline from utilization leaves 135.5 um a channel, so it needs
# no growth.
export FP_CHANNEL_HEIGHT = 130

# Gap between the AON strip and the flanks' lowest banks (um). Of the
# 648 signal pins at 2.88 um, 37 at each end of the band lie under a
# flank, and their wires turn there towards the field on Metal3 and
# Metal5: 30 um gives about 140 horizontal tracks for them.
export FP_FOOT_GAP = 30

# Gap between neighbouring twiddle tables (um)
export FP_TABLE_GAP = 20

# Spare clusters lie within this reach of every cell of their domain
# (um), as in the full part
export SPARE_PITCH = 300

# The full part's hooks run on the 2K geometry through these, which
# lead their paths to flow/fft2k/ (see redirect.tcl)
export PRE_FLOORPLAN_TCL   = flow/fft2k/floorplan.tcl
export POST_FLOORPLAN_TCL  = flow/fft2k/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/fft2k/macros.tcl
export PDN_TCL             = flow/fft2k/power_grid.tcl
export POST_PDN_TCL        = flow/fft2k/post_pdn.tcl

# ==================================================================
# Placement
# ==================================================================

# The density caps of the channels' mouths and of the strip are removed
# ahead of legalization, as release 3.1 removes its rib mouths' caps
export POST_GLOBAL_PLACE_TCL = flow/fft2k/global_placed.tcl
export PRE_DETAIL_PLACE_TCL  = flow/r31/detail_place_start.tcl
# Release 3.0's stitching, with a tied D taken as constant data
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/fft2k/scan_stitch.tcl
# Density caps that macros.tcl puts at the channels' mouths
export FP_MOUTH_CAPS = 6
export FP_MOUTH_SKIRT = 30
