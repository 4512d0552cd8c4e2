FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = rtu
export DESIGN_NICKNAME = rtu
export PLATFORM = asap7
export NUM_CORES = 8

# synthesis, done beforehand
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/rtu.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rtu_flow.sdc

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform sets this list after us, so it is overridden; Q-output flip-flops have no scan twin
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# routing layers
export MIN_ROUTING_LAYER = M1
export MAX_ROUTING_LAYER = M7

# floorplan; an empty CELL_AREA_ESTIMATE sizes the die from the plan's cell area
export CELL_AREA_ESTIMATE ?=
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 1.44
export IO_PLACER_H = M6
export IO_PLACER_V = M5
ifneq ($(wildcard $(FLOW_DIR)/scan_swap.tcl),)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
endif

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export SCAN_STITCH_TCL ?= $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
