# synthesis: gatesyn; layout: OpenROAD-flow-scripts run on laypnr; equivalence: eqcheck

GATESYN := gatesyn
LAYPNR := $(shell command -v laypnr)
EQCHECK := eqcheck

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) RTU_LANES=$(LANES) \
	$(if $(CELL_AREA_ESTIMATE),CELL_AREA_ESTIMATE=$(CELL_AREA_ESTIMATE)) $(FLOW_SETTINGS)

TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version)
comma := ,
empty :=
space := $(empty) $(empty)

# synthesis, from a copy of the RTL that the equivalence check reads too
$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(LANES) constraints/rtu_flow.sdc $(SYNTH_DIR)/rtl/*.sv 2> $(SYNTH_DIR)/synth.log
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

# floorplan: netlist into the flow, outline, memories, taps, grid, pins
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	$(ORFS) do-yosys do-1_synth do-floorplan

# global placement, as CI runs it
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# repair and detailed placement
$(RESULTS)/3_5_place_dp.odb: $(STAMPS)/detail-place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp

# clock tree, with timing repair in the tree's hook once port budgets follow the tree
$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(ORFS) do-3_place do-3_place.sdc do-4_1_cts do-4_cts

# global route and repair on its parasitics
$(RESULTS)/5_1_grt.odb: $(STAMPS)/global-route
	$(ORFS) do-5_1_grt

# detailed route and filler cells
$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# metal fill, final report and netlist, GDS
$(RESULTS)/6_final.odb: $(STAMPS)/final
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb

$(BUILD)/layout/6_final.gds: $(RESULTS)/6_final.gds
	mkdir -p $(BUILD)/layout
	cp $< $@

# DEF and netlists for the open tools and the checks
$(BUILD)/layout/%.def $(BUILD)/layout/%.v: $(RESULTS)/%.odb
	mkdir -p $(BUILD)/layout
	ODB=$< DEF=$(BUILD)/layout/$*.def NETLIST=$(BUILD)/layout/$*.v EQUIV_NETLIST=$(BUILD)/layout/$*_equiv.v \
	  $(LAYPNR) -exit tools/export.tcl > $(BUILD)/layout/$*_export.log 2>&1

# the placed design against every set of constraints, and its supplies
$(BUILD)/layout/%_checks.txt: $(RESULTS)/%.odb $(SDC_FILES)
	mkdir -p $(BUILD)/layout
	rm -f $@
	status=0; supply=1; \
	for sdc in constraints/rtu_flow.sdc $(MODE_SDC_FILES); do \
	  ODB=$< SDC=$$sdc SUPPLY=$$supply REPORT=$@.$$(basename $$sdc .sdc) \
	    $(LAYPNR) -exit tools/place_checks.tcl > $@.$$(basename $$sdc .sdc).log 2>&1 || status=1; \
	  cat $@.$$(basename $$sdc .sdc) >> $@.new; supply=0; \
	done; \
	mv $@.new $@; exit $$status

# equivalence of the placed netlist and the RTL; eqcheck refuses paths through links and
# inputs in its own folder, so it runs in the real folder with its inputs one level down
EQUIV_DIR = $(realpath $(BUILD))/equiv
SS_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

$(BUILD)/equiv/result.txt: $(BUILD)/layout/3_3_place_gp.def $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top rtu $(foreach lib,$(SS_LIBS),--lib $(lib)) -D RTU_LANES=$(LANES) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(SYNTH_DIR)/rtl/*.sv 2> $(EQUIV_DIR)/reference.log
	cp $(BUILD)/layout/3_3_place_gp_equiv.v $(EQUIV_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	# an x, an undriven net or a full or parallel case of the RTL may take any value in the netlist
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; then golden_x=dont_care; \
	  else golden_x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'rtu'"; \
	  echo "verilog_design2_top: 'rtu'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'fabric_clk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "reset: {core_rst_n: 0, fabric_rst_n: 0, trst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "exit $$status" > result.txt; exit $$status

# timing of a placed design at the slow corner in the functional mode
$(LAYOUT)/%_timing.txt: $(RESULTS)/%.odb flow/timing.tcl $(SDC_FILES)
	mkdir -p $(LAYOUT)
	ODB=$< SDC=constraints/rtu_func.sdc $(LAYPNR) -exit flow/timing.tcl > $@.log 2>&1
	grep -v "^read \|generated-by" $@.log > $@
