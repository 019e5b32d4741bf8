# ------------------------------------------------------------------
# config.mk  Layout settings of sorata_fft by flow stage
# ------------------------------------------------------------------

export DESIGN_NAME     = sorata_fft
export DESIGN_NICKNAME = sorata_fft
export PLATFORM        = ihp-sg13g2

# Runs repeat exactly at a fixed thread count and seed
export NUM_CORES = 8
export OR_SEED   = 1

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ==================================================================
# Macros and netlist
# ==================================================================

export BANK_MACRO  = RM_IHPSG13_2P_1024x32_c2_bm_bist
export TABLE_MACRO = RM_IHPSG13_1P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(BANK_MACRO).lef \
                              $(SRAM_DIR)/lef/$(TABLE_MACRO).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(BANK_MACRO).gds \
                              $(SRAM_DIR)/gds/$(TABLE_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(TABLE_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(TABLE_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib \
                              $(SRAM_DIR)/lib/$(TABLE_MACRO)_typ_1p20V_25C.lib

# Both corners are repaired, slow for setup and fast for hold
export CORNERS = slow fast

# The synthesized netlist, and the constraints with the test pins free
export SYNTH_NETLIST_FILES = build/synth/sorata_fft.v
export SDC_FILE            = constraints/flow.sdc
export FLOW_SDC            = constraints/flow.sdc

# ==================================================================
# Floorplan
# ==================================================================

# Standard cells and macros over the core, width over height
export FP_UTILIZATION   = 52
export FP_ASPECT        = 1.6
# Area that scan, repair and the clock tree add to the netlist's cells
export FP_CELL_GROWTH   = 0.12
export FP_MARGIN        = 10
# Keep-out in front of a macro's pin edge, and between other edges
export FP_PIN_HALO      = 40
export FP_SIDE_GAP      = 20
# Channel between a wing's two macro columns. The crossbar logic that
# a buffer of rib A and one of rib B share, 130 to 180 nets in the
# west wing, crosses there on Metal2 and Metal4.
export FP_COLUMN_GAP    = 60
# Rows of the AON strip, at least. Besides its own logic, the strip
# carries the escape of every signal pin.
export FP_AON_ROWS      = 24
# Cell density of the register fence in front of each macro's pins
export FP_FENCE_DENSITY = 0.5
# Cell density, in percent, within this reach of the spine's edges
# at the mouth of each rib
export FP_MOUTH_REACH   = 100
export FP_MOUTH_DENSITY = 35

# Ties are made after global placement, one for up to eight loads
export SKIP_REPAIR_TIE_FANOUT = 1

export PRE_FLOORPLAN_TCL   = flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL         = flow/rows.tcl
export MAKE_TRACKS         = flow/tracks.tcl
export FASTROUTE_TCL       = flow/routing.tcl
export PDN_TCL             = flow/power_grid.tcl
export POST_PDN_TCL        = flow/supplies.tcl

# Synthesis buffers go, and placement buffers the nets anew
export REMOVE_ABC_BUFFERS = 1

# ==================================================================
# Placement
# ==================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = flow/global_place_start.tcl
export POST_GLOBAL_PLACE_TCL         = flow/global_placed.tcl
export PRE_DETAIL_PLACE_TCL          = flow/domains.tcl
export POST_DETAIL_PLACE_TCL         = flow/detail_placed.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS      = 1
# A cloned gate would leave its region, clamps among them
export SKIP_GATE_CLONING      = 1

export SCAN_CHAINS     = 16
export SCAN_SW_CHAINS  = 14

# ==================================================================
# Clock tree and repair
# ==================================================================

export POST_CTS_TCL = flow/cts.tcl

# The kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.15
export SETUP_SLACK_MARGIN     = 0.0
# Repair works on estimated wires, and routed scan hops came out up
# to 11% over the capacitance limit
export CAP_MARGIN             = 20

# ==================================================================
# Routing
# ==================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The first routes' negotiation was still falling at the stock 30
# iterations (8 tracks over at the last), so it gets 100.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL  = flow/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_routed.tcl
export POST_FILLCELL_TCL     = flow/filled.tcl

# No decap cells among the fill, since they break the Metal1 rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Supplies that the flow's last report analyzes
export PWR_NETS_VOLTAGES = VDD_SW 1.2 VDD_AON 1.2
export GND_NETS_VOLTAGES = VSS 0.0

export SKIP_REPORT_METRICS = 1
