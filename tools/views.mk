# hand-off views of the routed block, each read back as soon as it is written; laypnr writes the
# timing models, one session for each corner, and times the block flat for their late tables and checks

VIEWS := $(BUILD)/views
VIEW_MODES := func shift capture bist
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_NAME)_$(mode).sdc)
VIEW_FILES := $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME)_slow.lib \
	$(VIEWS)/$(VIEW_NAME)_typical.lib $(VIEWS)/$(VIEW_NAME)_fast.lib $(VIEWS)/$(VIEW_NAME).spef $(VIEWS)/$(VIEW_NAME).v \
	$(VIEW_SDC_FILES) $(VIEWS)/$(VIEW_NAME).stil
PYTHON_EXE ?= python3

.PHONY: views views-manifest

views: $(VIEWS)/manifest.rst

views-manifest: $(VIEWS)/manifest.rst
	@cat $<

# size and hash of every view, for the run record
$(VIEWS)/manifest.rst: $(VIEW_FILES) scripts/views_manifest.py
	python3 scripts/views_manifest.py --folder $(VIEWS) $(notdir $(VIEW_FILES)) > $@.new
	mv $@.new $@

# layout: one top cell, rtu, at both levels, on exactly the DEF's die, with shapes on M9, whose GDS layer the kit's map gives
$(VIEWS)/$(VIEW_NAME).gds: $(LAYOUT)/6_final.gds $(LAYOUT)/6_final.def scripts/check_gds.py
	mkdir -p $(VIEWS)/logs
	cp $< $@.new
	$(PYTHON_EXE) scripts/check_gds.py $@.new $(LAYOUT)/6_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(VIEWS)/logs/gds.txt 2>&1 || { cat $(VIEWS)/logs/gds.txt; rm $@.new; exit 1; }
	cat $(VIEWS)/logs/gds.txt
	mv $@.new $@

# timing models, abstract and parasitics, run from the repository's root so that the committed
# constraints find the files that they source
VIEW_SESSION = VIEWS_CORNER=$(1) VIEWS=$(VIEWS) VIEWS_NAME=$(VIEW_NAME) ODB=$(RESULTS)/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	BUMPS=$(BUMPS) $(LAYPNR) -exit flow/views.tcl > $(VIEWS)/logs/$(1).log 2>&1 \
	|| { tail -5 $(VIEWS)/logs/$(1).log; exit 1; }
VIEW_SESSION_INPUTS := flow/views.tcl flow/views_libraries.tcl flow/views_common.tcl $(SDC_FILES) $(BUMPS)

# the slow session also extracts the parasitics and writes the abstract; each session writes the
# writer's model into logs/
WRITTEN_MODEL = $(VIEWS)/logs/$(VIEW_NAME)_$(1)_writer.lib

$(call WRITTEN_MODEL,slow) $(VIEWS)/$(VIEW_NAME).spef $(VIEWS)/$(VIEW_NAME).lef &: $(RESULTS)/6_final.odb $(VIEW_SESSION_INPUTS) \
		flow/views_model.tcl
	mkdir -p $(VIEWS)/logs
	$(call VIEW_SESSION,slow)

$(call WRITTEN_MODEL,typical) $(call WRITTEN_MODEL,fast): $(call WRITTEN_MODEL,%): $(VIEWS)/$(VIEW_NAME).spef \
		$(VIEWS)/$(VIEW_NAME).lef $(VIEW_SESSION_INPUTS) flow/views_model.tcl
	$(call VIEW_SESSION,$*)

# each corner's model with its late clock-to-output tables and the setup and hold tables of its inputs on
# finer grids: flat timing of the routed block measures them and the middles of their cells, the tables
# take the grid's figures, each raised by its largest shortfall at the middles, and the model is read
# back; both are timed with views_timer.tcl's setting, and the checks with the constraints' derates
LATE_SESSION = VIEWS_CORNER=$(1) VIEWS_NAME=$(VIEW_NAME) ODB=$(RESULTS)/6_final.odb SPEF=$(VIEWS)/$(VIEW_NAME).spef \
	LEF=$(VIEWS)/$(VIEW_NAME).lef LOGS=$(VIEWS)/logs PLATFORM_DIR=$(PLATFORM_DIR) THREADS=4 $(2) \
	$(LAYPNR) -exit flow/views_late.tcl > $(VIEWS)/logs/late_$(1)_$(3).log 2>&1 \
	|| { tail -5 $(VIEWS)/logs/late_$(1)_$(3).log; exit 1; }
LATE = $(VIEWS)/logs/late_$(1)
CONSTRAINT = $(VIEWS)/logs/constraint_$(1)

$(VIEWS)/$(VIEW_NAME)_slow.lib $(VIEWS)/$(VIEW_NAME)_typical.lib $(VIEWS)/$(VIEW_NAME)_fast.lib: $(VIEWS)/$(VIEW_NAME)_%.lib: \
		$(call WRITTEN_MODEL,%) $(VIEWS)/$(VIEW_NAME).spef $(VIEWS)/$(VIEW_NAME).lef flow/views_late.tcl \
		flow/views_model.tcl flow/views_libraries.tcl flow/views_common.tcl scripts/model_late_tables.py \
		tools/views_timer.tcl $(SDC_FILES)
	python3 scripts/model_late_tables.py points $< $(call LATE,$*)_grid.txt $(call LATE,$*)_middles.txt
	$(call LATE_SESSION,$*,STAGE=measure TIMER_SETTINGS=tools/views_timer.tcl POINTS="$(call LATE,$*)_grid.txt $(call LATE,$*)_middles.txt" \
	  OUTPUT="$(call LATE,$*)_grid_delays.txt $(call LATE,$*)_middle_delays.txt",measure)
	python3 scripts/model_late_tables.py rewrite $< $(call LATE,$*)_grid_delays.txt $(call LATE,$*)_middle_delays.txt \
	  $(call LATE,$*).lib $(call LATE,$*)_shifts.txt
	python3 scripts/model_late_tables.py constraint-points $(call LATE,$*).lib $(call CONSTRAINT,$*)_grid.txt \
	  $(call CONSTRAINT,$*)_middles.txt
	$(call LATE_SESSION,$*,STAGE=constraints TIMER_SETTINGS=tools/views_timer.tcl \
	  POINTS="$(call CONSTRAINT,$*)_grid.txt $(call CONSTRAINT,$*)_middles.txt" \
	  OUTPUT="$(call CONSTRAINT,$*)_grid_checks.txt $(call CONSTRAINT,$*)_middle_checks.txt",constraints)
	python3 scripts/model_late_tables.py constraint-rewrite $(call LATE,$*).lib $(call CONSTRAINT,$*)_grid_checks.txt \
	  $(call CONSTRAINT,$*)_middle_checks.txt $@.new $(call CONSTRAINT,$*)_shifts.txt
	$(call LATE_SESSION,$*,STAGE=check MODEL=$@.new,check)
	mv $@.new $@

# final netlist with scan and BIST; the flow leaves out taps, fillers and decaps, and every
# remaining cell must link to the slow Liberty
$(VIEWS)/$(VIEW_NAME).v: $(RESULTS)/6_final.odb
	mkdir -p $(VIEWS)/logs
	cp $(RESULTS)/6_final.v $@.new
	if grep -qE '^\s*(TAPCELL|FILLER|DECAP)' $@.new; then echo "$@: physical-only cells in the netlist"; exit 1; fi
	grep -q '^\s*SDFH' $@.new
	grep -q 'u_bist' $@.new
	yosys -q -l $(VIEWS)/logs/netlist.log -p "$(foreach lib,$(SS_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $@.new; hierarchy -check -top rtu"
	mv $@.new $@

# constraints of each mode, written whole from the routed database with the port budgets on the built
# tree, then timed from the netlist and the parasitics in a fresh session at the slow corner, where
# they must give the committed file's worst slacks and constrained endpoints
TIMING_SESSION = VIEWS_CORNER=slow NETLIST=$(VIEWS)/$(VIEW_NAME).v SPEF=$(VIEWS)/$(VIEW_NAME).spef PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC=$(1) FIGURES=$(2) $(3) $(LAYPNR) -exit flow/views_timing.tcl > $(2:.txt=.log) 2>&1 \
	|| { tail -5 $(2:.txt=.log); exit 1; }

$(VIEWS)/logs/sdc_%_committed.txt: $(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME).spef flow/views_timing.tcl flow/views_libraries.tcl flow/views_common.tcl \
		$(SDC_FILES)
	$(call TIMING_SESSION,constraints/rtu_$*.sdc,$@)

$(VIEW_SDC_FILES): $(VIEWS)/$(VIEW_NAME)_%.sdc: $(VIEWS)/logs/sdc_%_committed.txt $(RESULTS)/6_final.odb flow/views_sdc.tcl
	VIEWS_MODE=$* ODB=$(RESULTS)/6_final.odb SPEF=$(VIEWS)/$(VIEW_NAME).spef PLATFORM_DIR=$(PLATFORM_DIR) OUTPUT=$@.new \
	  $(LAYPNR) -exit flow/views_sdc.tcl > $(VIEWS)/logs/sdc_$*.log 2>&1 || { tail -5 $(VIEWS)/logs/sdc_$*.log; exit 1; }
	$(call TIMING_SESSION,$@.new,$(VIEWS)/logs/sdc_$*_written.txt,REFERENCE=$<)
	tail -1 $(VIEWS)/logs/sdc_$*_written.log
	mv $@.new $@

# scan chains and test protocol in STIL, read back against the chain description and the netlist
STIL_INPUTS = --chains $(RESULTS)/scan_chains_cts.txt --netlist $(VIEWS)/$(VIEW_NAME).v \
	--shift-sdc constraints/rtu_shift.sdc --capture-sdc constraints/rtu_capture.sdc

$(VIEWS)/$(VIEW_NAME).stil: $(RESULTS)/scan_chains_cts.txt $(VIEWS)/$(VIEW_NAME).v constraints/rtu_shift.sdc constraints/rtu_capture.sdc \
		scripts/write_stil.py scripts/check_stil.py scripts/check_scan.py
	python3 scripts/write_stil.py $(STIL_INPUTS) --output $@.new
	python3 scripts/check_stil.py --stil $@.new $(STIL_INPUTS) $(foreach lef,$(LEF_FILES),--lef $(lef)) \
	  > $(VIEWS)/logs/stil.txt || { cat $(VIEWS)/logs/stil.txt; rm $@.new; exit 1; }
	tail -1 $(VIEWS)/logs/stil.txt
	mv $@.new $@
