# ------------------------------------------------------------------
# config.mk  Layout settings of release 3.1, test logic added
# ------------------------------------------------------------------

include flow/config.mk

export FLOW_VARIANT = r31

# ==================================================================
# Netlist
# ==================================================================

R31_NETLIST ?= build/r31/synth/sorata_fft.v
export SYNTH_NETLIST_FILES = $(R31_NETLIST)

# Release 3.1's constraints
export SDC_FILE = constraints/r31/flow.sdc
export FLOW_SDC = constraints/r31/flow.sdc

# ==================================================================
# Floorplan
# ==================================================================

# Release 1.0's die and core, since pins, supply taps and outline
# must not move
export DIE_AREA  = 0 0 3762.24 2362.5
export CORE_AREA = 10.08 11.34 3752.16 2351.16

# Grid of the spare clusters, in um, as in release 2.0
export SPARE_PITCH = 300

# Cell density cap of the AON strip under the spine, in percent
export FP_AON_DENSITY = 40

# Distance kept between the always-clocked cells at the dsp_clk
# entry and the spine's edge, in um
export ENTRY_SPINE_INSET = 40

export PRE_FLOORPLAN_TCL  = flow/r31/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/r31/post_floorplan.tcl
export POST_PDN_TCL       = flow/r31/post_pdn.tcl

# ==================================================================
# Placement
# ==================================================================

# Register flags whose fan-out gets a tree by location, as the resets
# and scan_en do, in place of the placement's own buffering
export FLAG_TREE_NETS = *.u_slot_ctrl.slot_transmit

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/r30/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = flow/r31/global_place_start.tcl
export POST_GLOBAL_PLACE_TCL         = flow/r31/global_placed.tcl
export PRE_DETAIL_PLACE_TCL          = flow/r31/detail_place_start.tcl
# Density caps that flow/macros.tcl puts at the rib mouths
export FP_MOUTH_CAPS = 4
export POST_DETAIL_PLACE_TCL         = flow/r30/detail_placed.tcl

# ==================================================================
# Clock tree
# ==================================================================

# The stock options of flow/config.mk, written out because CTS_ARGS
# replaces them, and no copies of clock gates, so that each gate
# stays the one root of its branch. The tree builder gives the upper
# half of each tree's levels a wide-spaced rule, and with a tree
# below each of the 101 gates that took 79 nets, against 31 in
# release 2.0. Only each tree's root net keeps the rule, which the
# spine's west corridor needs (see GLOBAL_ROUTE_ARGS).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 60 -no_gate_clones -apply_ndr root_only

# Distance, in ns, between the mean arrival of the always-clocked
# registers and that of all dsp_clk registers, at either corner: the
# balance step aims within the tolerance and stops the flow beyond
# the limit. Sign-off allows 0.3 ns to each port register after
# routing.
export FREE_BRANCH_TOLERANCE = 0.10
export FREE_BRANCH_LIMIT     = 0.20
# Both balances end with size changes, in pairs too, aiming closer
export FREE_BRANCH_AIM       = 0.03

export PRE_CTS_TCL  = flow/r30/cts_start.tcl
export POST_CTS_TCL = flow/r31/cts.tcl

# ==================================================================
# Routing and post-route repair
# ==================================================================

# Setup margin of the repair on extracted parasitics, in ns
export ECO_SETUP_MARGIN = 0.5

# Largest slew at a clock pin after routing, at the slow corner, in
# ns, before the driver is sized up
export CLOCK_SLEW_LIMIT = 0.185

# Release 1.0's global route, with nets routed by congestion alone.
# The spine's west corridor beside the lower right corner of bank 1
# stands at capacity. Routed by slack, its nets kept to their
# shortest path and left one track over there at every global route
# of 3.0, also with smaller reserves on Metal2 and Metal3 and with a
# lower cell density at the ribs' mouths. Routed by congestion, and
# with the wide-spaced rule on the clock roots alone, it ended clean,
# with setup slack above 1 ns at global routing. The legalizer no
# longer piles the mouth's cells against that corner (see
# detail_place_start.tcl), but the rows where rib A west's wires
# enter below bank 1's pins still fill their 29 tracks.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose \
                           -critical_nets_percentage 0

export PRE_GLOBAL_ROUTE_TCL = flow/r30/global_route_start.tcl

# The observation taps follow the hold buffers of the repair at
# global routing. The wires of the revision and clock gate tie pairs
# are drawn after it, and the router routes around them.
export POST_GLOBAL_ROUTE_TCL = flow/r31/global_routed.tcl
