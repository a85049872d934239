# mop_top layout settings, by stage

export DESIGN_NAME = mop_top
export DESIGN_NICKNAME = mop_top
export PLATFORM = asap7

TOP_FLOW := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD ?= $(PROJECT)/build/top
PART_VIEWS ?= $(PROJECT)/build/part/views

# Synthesis
# The netlist comes from the project's own synthesis step; the flow starts at 1_synth.
export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth/mop_top.v
export SDC_FILE = $(PROJECT)/constraints/mop_top/layout.sdc
export ASAP7_USE_VT = LVT RVT SLVT

# Macros and corners
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PART_VIEWS)/mop_part.lef
export ADDITIONAL_LIBS = $(RAM_LIB) $(PART_VIEWS)/mop_part_slow.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(PART_VIEWS)/mop_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(PART_VIEWS)/mop_part_fast.lib

# Floorplan: outline, pins and macros follow the partition's abstract, and
# the spine's width comes from flow/outline.mk
include $(PROJECT)/flow/outline.mk
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/regions.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/routing.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
# The lanes are about 21 um wide, so macros get no placement halo beyond the rows' own
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
# Over 1,000 pins share the spine's south edge, so pins take M7 as well as M5.
export IO_PLACER_H = M4
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Wire values, every stage
export SET_RC_TCL = $(TOP_FLOW)/rc.tcl

# Placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_placed.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/placed.tcl
export TNS_END_PERCENT = 100

# Spare clusters on the grid over the lanes and at the centroids of the APB
# registers (and of their read data), the APB bridge, the BIST sequencer,
# the credit counter and the allocator (flow/common/spares.tcl)
include $(PROJECT)/flow/common/spares.mk
export SPARE_CENTROIDS = regs:u_regs.* regs_response:u_regs.response_data* apb:u_apb.* \
  bist:u_bist_seq.* credit:u_ring_read.*credit* alloc:u_alloc.*

# Clock tree (doc/plan.rst, Clock tree)
# The tree holds the spine's registers alone. The ring macros and the
# partitions are held off it (clock.tcl) and joined after it (post_cts.tcl).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export SRAM_CLOCK_LEAD = 50
# Port registers are to stay within 5% of the period of the mean arrival; tree
# edits keep them within 40 ps on estimated wires, as routing moves them further.
export PORT_WINDOW = 40
# At global route, port registers this far after the mean take their gate's
# clock from higher up the tree (gate_clock.tcl)
export PORT_GATE_LATE = 25
# At global route the lane inputs' gate moves up its branch to bring its
# registers this far before the mean at FF, which spares most of the lane
# inputs' hold cells (lane_input_clock.tcl)
export LANE_INPUT_LEAD = 25
# Port budgets count from the tree's mean arrival, so the constraints are read
# again once the tree is built and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export MOP_TOP_SDC = $(SDC_FILE)
# Partition clock pins get delay buffers where the paths through their pins
# call for them, judged on global-route estimates (partition_clock.tcl); the
# partition's view step writes its mean register arrival beside its views.
export MOP_PART_VIEWS = $(PART_VIEWS)
# Setup that a partition's clock chain must leave across the partition's
# pins on global-route estimates. It stands above the top's setup target of
# 33.6 ps to leave room for routing.
export PARTITION_CLOCK_SETUP_FLOOR = 40
# Hold is repaired first at global route, on the whole tree (post_cts.tcl)
export HOLD_SLACK_MARGIN = 5

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_route.tcl
export SKIP_REPORT_METRICS = 1

# Final stage: the GDS takes the partitions' own, and M8 and M9 get the
# extraction rules' resistance for the drop analysis. The merge reads the
# kit's cells before the partition's GDS and would add the partition's copy
# of each kit cell into it, so the partition's GDS comes with the kit's cells
# left as references (scripts/strip_library_cells.py).
PART_GDS ?= $(TOP_BUILD)/part_gds/mop_part.gds
export ADDITIONAL_GDS = $(PART_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
