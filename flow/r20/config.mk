# ------------------------------------------------------------------
# config.mk  Layout settings of release 2.0, with spare cells
# ------------------------------------------------------------------

include flow/config.mk

export FLOW_VARIANT = r20

# ==================================================================
# Netlist
# ==================================================================

R20_NETLIST ?= build/r20/synth/sorata_fft.v
export SYNTH_NETLIST_FILES = $(R20_NETLIST)

# ==================================================================
# Floorplan
# ==================================================================

# Release 1.0's die and core, since the pins, supply taps and outline
# of the hand-off must not move. The spares' area would otherwise
# grow the outline that flow/floorplan.tcl derives from the netlist.
export DIE_AREA  = 0 0 3762.24 2362.5
export CORE_AREA = 10.08 11.34 3752.16 2351.16

# Grid of the spare clusters, in um. Each region is cut into the
# fewest equal cells no larger than the pitch, and one cluster of the
# region's domain stands at the center of each cell.
export SPARE_PITCH = 300

# Cell density cap of the AON strip under the spine, in percent
export FP_AON_DENSITY = 40

export PRE_FLOORPLAN_TCL  = flow/r20/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/r20/post_floorplan.tcl
export POST_PDN_TCL       = flow/r20/post_pdn.tcl

# ==================================================================
# Placement
# ==================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/r20/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = flow/r20/global_place_start.tcl
export POST_GLOBAL_PLACE_TCL         = flow/r20/global_placed.tcl
export PRE_DETAIL_PLACE_TCL          = flow/r20/detail_place_start.tcl
export POST_DETAIL_PLACE_TCL         = flow/r20/detail_placed.tcl

# ==================================================================
# Clock tree
# ==================================================================

export PRE_CTS_TCL  = flow/r20/cts_start.tcl
export POST_CTS_TCL = flow/r20/cts.tcl

# ==================================================================
# Routing and post-route repair
# ==================================================================

# Setup margin of the repair on extracted parasitics, in ns
export ECO_SETUP_MARGIN = 0.5

# The open revision ties get their Metal2 landings after global
# routing, and the router routes around them.
export POST_GLOBAL_ROUTE_TCL = flow/r20/global_routed.tcl
