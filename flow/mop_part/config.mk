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

# Floorplan
export DIE_AREA          = 0 0 135 178
export CORE_AREA         = 0 0.27 134.46 177.66
export FOOTPRINT_TCL     = flow/mop_part/pins.tcl
export POST_FLOORPLAN_TCL = flow/mop_part/floorplan.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macros and taps
export MACRO_PLACEMENT_TCL = flow/mop_part/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 4
export MACRO_ROWS_HALO_Y   = 10

# Power grid
export PDN_TCL = flow/mop_part/pdn.tcl

# Placement
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_TCL  = flow/mop_part/placed.tcl
