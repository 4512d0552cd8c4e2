FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = rtu
export DESIGN_NICKNAME = rtu
export PLATFORM = asap7
export NUM_CORES = 8

# synthesis, done beforehand; the Makefile gives the netlist and the lane count
export SYNTH_NETLIST_FILES ?=
export RTU_LANES ?= 3
export SDC_FILE = $(PROJECT_DIR)/constraints/rtu_flow.sdc

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform sets this list after us, so it is overridden; Q-output flip-flops have no scan twin.
# The platform bars every fractional-drive cell; the hold buffers HB1xp67 to HB4xp67 are let through,
# which cut the hold buffers after the clock tree by a fifth.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* F*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# routing layers
# Signals may use M1 to M7, but the router keeps off M1: its short M1 jogs beside cell pins broke the
# kit's rule V0.M1.AUX.3 in three places of run r6, which blocks routed from M2 do not.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# floorplan; an empty CELL_AREA_ESTIMATE sizes the die from the plan's cell area
export CELL_AREA_ESTIMATE ?=
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Four lanes spread each memory column; over 190 um the south strip was 14 um tall, and the wires that cross
# the centre columns there to the leaf port and the ray banks of lanes 2 and 3 overflowed global routing
# under lane 2's ray memory (congestion map of run r4-1). A span of 174 um sets the memory rows 62.64 um apart,
# which leaves gaps of 15.84 um, still tall enough for rows with taps, and gives the south strip 27 um; global
# routing then overflowed by 165 tracks (run r4-3), against 197 at 176.4 um (trial c1), and by 126 on the die
# sized for the closure (run r4-5).
ifeq ($(RTU_LANES),4)
export MEMORY_COLUMN_SPAN = 174
endif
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
# the ports are buffered by the placement hook, which keeps the buffers through the timing-driven repairs
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export SCAN_STITCH_TCL ?= $(wildcard $(FLOW_DIR)/scan_stitch.tcl)
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scan_pins.tcl

# clock tree; the memories are kept off the tree and hung on it afterwards
export PRE_CTS_TCL = $(FLOW_DIR)/cts_memories.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export REPAIR_HOLD_TCL = $(PROJECT_DIR)/tools/repair_hold.tcl
export SCAN_REORDER_TCL = $(FLOW_DIR)/scan_reorder.tcl
export RTU_FLOW_SDC = $(PROJECT_DIR)/constraints/rtu_flow.sdc
# With a skew limit of 30 ps the tree builder held back what routing may add and balanced the rest by adding
# levels, up to 10 to 12 buffers deep with 357 to 371 ps of latency, where registers shared only the first
# level (runs r21 and r22). With 56 ps, the limit that it reports as leaving room, it built 7 to 10 levels
# and 307 to 327 ps, the skew stayed at 20 ps, and the hold buffers fell by a sixth (run r23).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_inverters -max_skew 56 \
	-buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"

# the tree's own hook repairs timing once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
# hold is padded 2 ps beyond the uncertainty: the routed block's extracted hold came within 0.5 ps of sign-off's
# (runs r9 and r15), and the route finish takes up what the estimates of the earlier steps miss
export HOLD_SLACK_MARGIN = 2
# repairs aim 30 ps beyond setup: aiming at 0, the routed block's setup slack by the router's extraction came
# out anywhere from +7 to +35 ps (runs r17 to r24)
export SETUP_SLACK_MARGIN = 30

# global route, with repair on its parasitics
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(REPAIR_HOLD_TCL)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_checks.tcl

# detailed route, then its leftover markers and the timing on extracted parasitics
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_finish.tcl

# final report; M8 and M9 carry no resistance in the platform, so they get the extraction rules' values
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
