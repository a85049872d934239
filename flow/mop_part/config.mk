# Hardened partition mop_part on ASAP7; make runs from the project's root

export DESIGN_NAME     = mop_part
export DESIGN_NICKNAME = mop_part
export PLATFORM        = asap7

# Cells and corners
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_NETLIST_FILES = build/part/synth/mop_part.v
export SDC_FILE            = constraints/mop_part/layout.sdc

# Floorplan: the outline comes from flow/outline.mk
include flow/outline.mk
export DIE_AREA          = 0 0 $(PART_DIE_WIDTH) $(PART_DIE_HEIGHT)
export CORE_AREA         = $(PART_CORE_AREA)
export FOOTPRINT_TCL     = flow/mop_part/pins.tcl
export POST_FLOORPLAN_TCL = flow/mop_part/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macros and taps
export MACRO_PLACEMENT_TCL = flow/mop_part/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 4
# 12 um above the north macros reaches past the core's top edge, so no sliver
# of rows is left there whose rails would reach the west edge as supply pins
export MACRO_ROWS_HALO_Y   = 12

# Power grid
export PDN_TCL = flow/mop_part/pdn.tcl

# Placement
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_TCL  = flow/mop_part/placed.tcl

# Spare clusters on the grid and at the centroids of the row assembler, the
# drain and the input stage (flow/common/spares.tcl)
include flow/common/spares.mk
export SPARE_CENTROIDS        = assembler:u_assembler.* drain:u_drain.* input:u_input.*

# Clock tree. The staging macros' clock pins are held off it and rejoined
# early (clock.tcl, clocked.tcl). Timing is repaired only after the port
# budgets follow the tree, so the stock repair inside the tree step is
# skipped. A clock gate with at most GATE_LEAF_SINKS registers (one assembler
# word) then drives them through one leaf buffer (tree_edits.tcl).
# The tree's buffers are SLVT, because the partition's insertion delay sets a
# floor under the top's latency.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 30
export CTS_CLUSTER_DIAMETER   = 60
export PRE_CTS_TCL            = flow/mop_part/clock.tcl
export POST_CTS_TCL           = flow/mop_part/clocked.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PART_LAYOUT_SDC        = constraints/mop_part/layout.sdc
export SRAM_CLOCK_LEAD        = 50
export GATE_LEAF_SINKS        = 40
# The repairs pad only the ends under the hold margin (tools/hooks). The
# margin is 15 ps because routed port and scan input paths read below their
# global route estimates.
export HOLD_SLACK_MARGIN      = 15
# With the SLVT tree the repair after the tree starts close to met and stops
# at its margin, so the margin sets the partition's setup at sign-off.
export SETUP_SLACK_MARGIN     = 40

# Global route
export PRE_GLOBAL_ROUTE_TCL   = flow/mop_part/pre_route.tcl
