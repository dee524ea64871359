# ----------------------------------------------------------------------
# config.mk    ORFS settings for the PRAX block
# ----------------------------------------------------------------------

export DESIGN_NAME     = prax
export DESIGN_NICKNAME = prax
export PLATFORM        = asap7

PROJECT_DIR           ?= $(realpath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS    = $(PROJECT_DIR)/flow
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE        = $(CONSTRAINTS_DIR)/prax_flow.sdc

export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT

# The stock adder map and Yosys's own ABC pass give slower logic at
# 1 GHz on this kit, so both are left out
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export POST_SYNTH_TCL  = $(FLOW_SCRIPTS)/check_sdc.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Bounding box of the L, sized for 54% utilization of the area left by
# macros and halos and fixed at RTL freeze. The northeast quarter is the
# FFT engine's notch.
export DIE_AREA        = 0 0 220.536 170.1
export CORE_AREA       = 0 0 220.536 170.1

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pins.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_RESIZE_TCL        = $(FLOW_SCRIPTS)/resize_pre.tcl
export POST_RESIZE_TCL       = $(FLOW_SCRIPTS)/place_repair.tcl

# ----------------------------------------------------------------------
# Clock tree, routing and reports
# ----------------------------------------------------------------------

# Kept apart so that a change there does not rebuild the placement
include $(PROJECT_DIR)/flow/backend.mk
