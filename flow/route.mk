ROUTE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# clock tree
export PRE_CTS_TCL = $(ROUTE_DIR)/cts_memories.tcl
export POST_CTS_TCL = $(ROUTE_DIR)/cts.tcl
export RTU_FLOW_SDC = $(abspath $(ROUTE_DIR)/../constraints/rtu_flow.sdc)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_inverters -max_skew 30 \
	-buf_list "BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"

# the tree's own hook repairs timing once the port budgets follow the tree
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# global route; congestion is reported, not fatal, at this stage
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR ?= 1
export POST_GLOBAL_ROUTE_TCL = $(ROUTE_DIR)/route_checks.tcl
