# release 2.1 ECO: synthesis of the patched copy (gatesyn), the proof that the change list is complete
# (eqcheck), and the edit of the released layout (laypnr, through OpenROAD-flow-scripts)

# the patched copy, synthesized by the released script before scan insertion
$(ECO_SYNTH): $(STAMPS)/eco-synth
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth
	$(GATESYN) tools/synth.tcl $(ECO)/synth $(LANES) constraints/rtu_flow.sdc $(ECO_SRC)/rtl/*.sv 2> $(ECO)/synth/synth.log
	grep -h "FLOW-040\|PROOF-001" $(ECO)/synth/synth.log

# Each round compares the syntheses, writes the released synthesis with the change list applied, and
# proves it equal to the patched synthesis. The proof stops at the first frame that differs and names
# the points that differ there; those join the list for the next round, so the list is complete once
# the proof passes.
ECO_PROOF = $(realpath $(ECO))/proof

$(ECO_COMPARE)/prediction.txt: $(ECO_SYNTH) $(SYNTH_NETLIST) $(BUILD)/layout/6_final.v $(BUILD)/layout/6_final.def scripts/eco_compare.py
	rm -rf $(ECO_COMPARE) $(ECO)/proof
	mkdir -p $(ECO_COMPARE) $(ECO)/proof/in
	: > $(ECO_COMPARE)/points.txt
	cp $(ECO_SYNTH) $(ECO)/proof/in/patched.v
	{ echo "input_paths: ['in/patched.v', 'in/released_patched.v']"; \
	  echo "verilog_design1_top: 'rtu'"; \
	  echo "verilog_design2_top: 'rtu'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['core_clk', 'fabric_clk', 'tck']"; \
	  echo "control_rule: off"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(ECO)/proof/job.yaml
	for round in 1 2 3 4 5 6; do \
	  python3 scripts/eco_compare.py --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH) --routed $(BUILD)/layout/6_final.v \
	    --def $(BUILD)/layout/6_final.def $(foreach lib,$(SS_LIBS),--liberty $(lib)) --points $(ECO_COMPARE)/points.txt \
	    --out $(ECO_COMPARE) | tee $(ECO_COMPARE)/round-$$round.txt; \
	  cp $(ECO_COMPARE)/released_patched.v $(ECO)/proof/in/released_patched.v; \
	  status=0; (cd $(ECO_PROOF) && $(EQCHECK) --config job.yaml > run-$$round.log 2>&1) || status=$$?; \
	  tail -1 $(ECO)/proof/run-$$round.log; \
	  if [ $$status -eq 0 ]; then echo "change list proved complete in round $$round"; exit 0; fi; \
	  if [ $$status -ne 1 ]; then echo "the proof gave no answer (exit $$status)"; exit 1; fi; \
	  count=$$(wc -l < $(ECO_COMPARE)/points.txt); \
	  sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$$/\1/p' $(ECO)/proof/run-$$round.log | \
	    sed 's/^\(.*\):data$$/cell \1\/D/; t; /:/q1; s/^/port /' >> $(ECO_COMPARE)/points.txt || \
	    { echo "a point of the proof is no register input or port"; exit 1; }; \
	  sort -u -o $(ECO_COMPARE)/points.txt $(ECO_COMPARE)/points.txt; \
	  if [ $$(wc -l < $(ECO_COMPARE)/points.txt) -eq $$count ]; then echo "the proof named no new point"; exit 1; fi; \
	done; \
	echo "the change list was not complete after six rounds"; exit 1

# the edit on the released routed database, judged at global route with ECO_STOP=global_route
ECO_STOP ?=

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO_COMPARE)/prediction.txt flow/eco.tcl
	mkdir -p $(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco ECO_START_ODB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
	  ECO_CHANGES=$(CURDIR)/$(ECO_COMPARE)/changes.tsv ECO_REMOVED=$(CURDIR)/$(ECO)/removed_cells.txt \
	  ECO_NETS=$(CURDIR)/$(ECO)/rerouted_nets.txt ECO_STOP=$(ECO_STOP) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco run > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	grep "^eco:" $(ECO)/eco.log
	test -f $@
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

# final report and GDS of the edited layout
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_INPUTS)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb

$(ECO_LAYOUT)/6_final.gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ECO_LAYOUT)
	cp $< $@

$(ECO_LAYOUT)/%.def $(ECO_LAYOUT)/%.v: $(ECO_RESULTS)/%.odb
	mkdir -p $(ECO_LAYOUT)
	ODB=$< DEF=$(ECO_LAYOUT)/$*.def NETLIST=$(ECO_LAYOUT)/$*.v EQUIV_NETLIST=$(ECO_LAYOUT)/$*_equiv.v \
	  $(LAYPNR) -exit tools/export.tcl > $(ECO_LAYOUT)/$*_export.log 2>&1
