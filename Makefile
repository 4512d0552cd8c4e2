SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

# the level: rtu, three lanes, or the derivative rtu4, four lanes; each builds in a folder of its own
LEVEL ?= rtu
ifeq ($(LEVEL),rtu)
LANES := 3
# standard-cell area that sizes the die at 56%: the routed cell area of the three-lane block once the flow's
# constraints left scan_en to the sign-off modes (15,491 um2 in run r31, where runs r18 to r27 had 15,583 to
# 15,877 um2 and the die sized for 15,640 um2 left 55.4%)
CELL_AREA_ESTIMATE ?= 15491
else ifeq ($(LEVEL),rtu4)
LANES := 4
# the whole sign-off of the larger block runs on four cores, as in run r4-2, to stay within memory
SIGNOFF_JOBS := -j 4
# standard-cell area that sizes the die at 56%: the routed cell area of the four-lane block once the flow's
# constraints left scan_en to the sign-off modes (20,195 um2 in run r4-3, on the die sized for run r4-1's
# 20,660 um2, which it filled to 54.6%)
CELL_AREA_ESTIMATE ?= 20195
else
$(error LEVEL is rtu or rtu4, not $(LEVEL))
endif
BUILD := build/$(LEVEL)
# hand-off views are named by the level; both hold the top cell rtu
VIEW_NAME := $(LEVEL)
PICTURE := doc/$(if $(filter rtu,$(LEVEL)),layout,layout-$(LEVEL)).png
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
BUMPS := signoff/$(LEVEL).bumps.toml
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SETTINGS ?=

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rtu.v
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/rtu/base
STAMPS := $(BUILD)/stamps
LAYOUT := $(BUILD)/layout

MODE_SDC_FILES := constraints/rtu_func.sdc constraints/rtu_shift.sdc constraints/rtu_capture.sdc constraints/rtu_bist.sdc
SDC_FILES := constraints/rtu_flow.sdc constraints/rtu_clocks.sdc constraints/rtu_ports.sdc $(MODE_SDC_FILES)
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(wildcard flow/scan_swap.tcl)
PLACE_INPUTS := flow/config.mk flow/port_buffers.tcl flow/global_place.tcl flow/scan_pins.tcl $(wildcard flow/scan_stitch.tcl)
CTS_INPUTS := flow/config.mk flow/cts_memories.tcl flow/cts.tcl flow/scan_reorder.tcl tools/repair_hold.tcl
ROUTE_INPUTS := flow/config.mk flow/route_checks.tcl tools/repair_hold.tcl
DETAIL_ROUTE_INPUTS := flow/config.mk tools/route_finish.tcl
FINAL_INPUTS := flow/config.mk flow/final.tcl

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHAINS ?= $(if $(wildcard flow/scan_stitch.tcl),expected,absent)

.PHONY: synth floorplan place detail-place cts global-route route final picture equiv early FORCE
.PHONY: signoff scan-check bumps test cases model-test unit-test slab-test bench mutants

synth: $(SYNTH_NETLIST)

floorplan: $(LAYOUT)/2_floorplan.def

place: $(LAYOUT)/3_3_place_gp_checks.txt $(LAYOUT)/3_3_place_gp_floorplan.txt $(LAYOUT)/3_3_place_gp_scan.txt

detail-place: $(LAYOUT)/3_5_place_dp_floorplan.txt

cts: $(RESULTS)/4_cts.odb

global-route: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

final: $(LAYOUT)/6_final.def $(LAYOUT)/6_final.gds

picture: $(PICTURE)

equiv: $(BUILD)/equiv/result.txt

early: $(LAYOUT)/3_3_place_gp.def
	signoff run $(SIGNOFF_CONFIG) --early $<

include tools/tools.mk
include tools/sims.mk
include scripts/targets.mk
include tools/views.mk

# global route congestion of the routed block: overflow by layer and by place, its hotspots with the nets
# and units that cross them, and a map
.PHONY: congestion

congestion: $(LAYOUT)/congestion.txt

$(LAYOUT)/congestion.txt: $(LAYOUT)/6_final.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --report $(FLOW_WORK)/reports/asap7/rtu/base/congestion.rpt --def $< \
	  --log $(FLOW_WORK)/logs/asap7/rtu/base/5_1_grt.log --out $@.new --png $(LAYOUT)/congestion.png > /dev/null
	mv $@.new $@
	sed -n '/^hotspots/,/^$$/p' $@ | head -12

# standard-cell density by region of a placed layout: the strips, the channels and the gaps of spread columns
.PHONY: density

density: $(LAYOUT)/3_3_place_gp_density.txt

$(LAYOUT)/%_density.txt: $(LAYOUT)/%.def scripts/region_density.tcl
	DEF=$< openroad -no_init -exit scripts/region_density.tcl > $@.log 2>&1
	grep -E '^(south|north|channel|gap)' $@.log > $@.new
	mv $@.new $@
	cat $@

# figures of the timing models for the integration notes
.PHONY: views-figures

views-figures: $(VIEWS)/figures.rst

$(VIEWS)/figures.rst: $(foreach corner,slow typical fast,$(VIEWS)/$(VIEW_NAME)_$(corner).lib) scripts/views_figures.py
	python3 scripts/views_figures.py $(foreach corner,slow typical fast,$(VIEWS)/$(VIEW_NAME)_$(corner).lib) > $@.new
	mv $@.new $@
	cat $@

# the slow corner's timing model against flat timing of the netlist and the SPEF, at result_valid and ray_valid
.PHONY: views-check

views-check: $(VIEWS)/model_check/model_table.txt

$(VIEWS)/model_check/model_table.txt: $(foreach view,_slow.lib .v .spef .lef,$(VIEWS)/$(VIEW_NAME)$(view)) \
		scripts/model_check.sh scripts/model_check.tcl scripts/model_top.v $(SDC_FILES)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_NAME=$(VIEW_NAME) sh scripts/model_check.sh $(VIEWS) . $(VIEWS)/model_check

# clock arrival at the port registers of the routed block, one session for each corner
NLDM := $(PLATFORM_DIR)/lib/NLDM
CORNER_LIBS = $(foreach vt,L R SL,$(addprefix $(NLDM)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) $(NLDM)/fakeram7_64x256.lib

.PHONY: port-clocks

port-clocks: $(LAYOUT)/port_clocks.txt

$(LAYOUT)/port_clocks_slow.txt $(LAYOUT)/port_clocks_fast.txt: $(LAYOUT)/port_clocks_%.txt: $(LAYOUT)/6_final.def \
		$(VIEWS)/$(VIEW_NAME).spef scripts/port_clocks.tcl constraints/rtu_func.sdc constraints/rtu_clocks.sdc constraints/rtu_ports.sdc
	DEF=$< SPEF=$(VIEWS)/$(VIEW_NAME).spef SDC=constraints/rtu_func.sdc REPORT=$@.new \
	  LIBERTY="$(call CORNER_LIBS,$(if $(filter slow,$*),SS,FF))" \
	  openroad -no_init -exit scripts/port_clocks.tcl > $(LAYOUT)/port_clocks_$*.log 2>&1 || \
	  { cat $@.new; tail -1 $(LAYOUT)/port_clocks_$*.log; exit 1; }
	mv $@.new $@

$(LAYOUT)/port_clocks.txt: $(LAYOUT)/port_clocks_slow.txt $(LAYOUT)/port_clocks_fast.txt
	cat $^ > $@

# hold buffers of the routed layout by the endpoints they feed, timed at the slow and then the fast corner;
# HOLD_STAGES may give each repair step's name and first buffer number
.PHONY: hold-buffers
HOLD_STAGES ?=

hold-buffers: $(LAYOUT)/6_final_hold.txt

$(LAYOUT)/6_final_hold.txt: $(LAYOUT)/6_final.def $(RESULTS)/scan_chains_cts.txt scripts/hold_buffers.tcl $(SDC_FILES)
	DEF=$< SDC=constraints/rtu_flow.sdc CHAINS=$(RESULTS)/scan_chains_cts.txt HOLD_STAGES="$(HOLD_STAGES)" CORNER=slow \
	  REPORT=$(LAYOUT)/6_final_hold_slow.txt BUFFERS=$(LAYOUT)/6_final_hold_slow.tsv \
	  openroad -no_init -threads 4 -exit scripts/hold_buffers.tcl > $(LAYOUT)/6_final_hold_slow.log 2>&1
	DEF=$< SDC=constraints/rtu_flow.sdc CHAINS=$(RESULTS)/scan_chains_cts.txt HOLD_STAGES="$(HOLD_STAGES)" CORNER=fast \
	  SPEF=$(LAYOUT)/6_final_hold_slow.spef OTHER_BUFFERS=$(LAYOUT)/6_final_hold_slow.tsv \
	  REPORT=$@.new TABLE=$(LAYOUT)/6_final_hold_endpoints.tsv BUFFERS=$(LAYOUT)/6_final_hold_fast.tsv \
	  openroad -no_init -threads 4 -exit scripts/hold_buffers.tcl > $(LAYOUT)/6_final_hold.log 2>&1
	mv $@.new $@

# stage stamps hold a hash of what the stage reads and change only with it, so a stage reruns when
# the content of its inputs changes and a later stage starts from the saved earlier one
define write_stamp
	mkdir -p $(STAMPS)
	{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: FORCE
	$(call write_stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),LANES=$(LANES) $(TOOL_VERSIONS))

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call write_stamp,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS) $(SDC_FILES),CELL_AREA_ESTIMATE=$(CELL_AREA_ESTIMATE) $(FLOW_SETTINGS) $(TOOL_VERSIONS))

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb FORCE
	$(call write_stamp,$(STAMPS)/floorplan $(PLACE_INPUTS),$(TOOL_VERSIONS))

$(STAMPS)/detail-place: $(RESULTS)/3_3_place_gp.odb FORCE
	$(call write_stamp,$(STAMPS)/place,$(TOOL_VERSIONS))

$(STAMPS)/cts: $(RESULTS)/3_5_place_dp.odb FORCE
	$(call write_stamp,$(STAMPS)/detail-place $(CTS_INPUTS),$(TOOL_VERSIONS))

$(STAMPS)/global-route: $(RESULTS)/4_cts.odb FORCE
	$(call write_stamp,$(STAMPS)/cts $(ROUTE_INPUTS),$(TOOL_VERSIONS))

$(STAMPS)/route: $(RESULTS)/5_1_grt.odb FORCE
	$(call write_stamp,$(STAMPS)/global-route $(DETAIL_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(STAMPS)/final: $(RESULTS)/5_route.odb FORCE
	$(call write_stamp,$(STAMPS)/route $(FINAL_INPUTS),$(TOOL_VERSIONS))

# floorplan and scan targets of a placed layout
$(LAYOUT)/%_floorplan.txt: $(LAYOUT)/%.def scripts/check_floorplan.py flow/config.mk
	python3 scripts/check_floorplan.py --def $< $(foreach lef,$(LEF_FILES),--lef $(lef)) \
	  --config flow/config.mk --chains $(CHAINS) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	grep -c PASS $@ | xargs echo "floorplan checks passed:"

# scan chains of a placed layout against their description
$(LAYOUT)/%_scan.txt: $(LAYOUT)/%.def $(RESULTS)/scan_chains.txt scripts/check_scan.py
	python3 scripts/check_scan.py --chains $(RESULTS)/scan_chains.txt --def $< \
	  $(foreach lef,$(LEF_FILES),--lef $(lef)) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@

# picture of the routed layout, drawn by OpenROAD from the DEF and cut to 16 colours
$(PICTURE): $(LAYOUT)/6_final.def flow/picture.tcl
	DEF=$< PNG=$(LAYOUT)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(LAYOUT)/picture.log 2>&1
	magick $(LAYOUT)/layout.png -colors 16 -strip PNG8:$@

# reference model, generated scenes and the project's own tests
cases:
	python3 model/gen_cases.py

model-test:
	cd model && python3 -m unittest

unit-test:
	for unit in ahb_regs tap bist; do tests/unit/run.sh $$unit; done

slab-test:
	$(MAKE) -f tests/slab/Makefile

# the testbench on the RTL, then its coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/mutants

# what CI runs on every landing: the steps of each level, the two levels side by side with a log each;
# every step runs, and the last lines count them
TEST_STEPS_rtu := model-test unit-test slab-test mutants place equiv early
TEST_STEPS_rtu4 := mutants place equiv early
.PHONY: test-steps

test-steps:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS_$(LEVEL)); do \
	  echo "=== $(LEVEL) $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $(LEVEL) $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $(LEVEL) $$step FAILED"; fi; \
	done; \
	echo "$(LEVEL): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory LEVEL=rtu test-steps > build/test-rtu.log 2>&1 & rtu=$$!; \
	$(MAKE) --no-print-directory LEVEL=rtu4 test-steps > build/test-rtu4.log 2>&1 & rtu4=$$!; \
	wait $$rtu || status=1; \
	wait $$rtu4 || status=1; \
	cat build/test-rtu.log build/test-rtu4.log; \
	grep -h "^=== .* FAILED" build/test-rtu.log build/test-rtu4.log || true; \
	tail -qn 1 build/test-rtu.log build/test-rtu4.log; \
	exit $$status

# chain description after the clock tree's reordering
$(RESULTS)/scan_chains_cts.txt: $(RESULTS)/4_cts.odb ;

# scan chains of the final layout against that description
scan-check: $(LAYOUT)/6_final_scan.txt

$(LAYOUT)/6_final_scan.txt: $(LAYOUT)/6_final.def $(RESULTS)/scan_chains_cts.txt scripts/check_scan.py
	python3 scripts/check_scan.py --chains $(RESULTS)/scan_chains_cts.txt --def $< \
	  $(foreach lef,$(LEF_FILES),--lef $(lef)) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	tail -3 $@

# the bump plan's feed points that sign-off reads must match the final die
$(LAYOUT)/bumps.toml: $(LAYOUT)/6_final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --output $@

bumps: $(LAYOUT)/bumps.toml
	cmp $< $(BUMPS) || { echo "$(BUMPS) was made for another die: copy $< there"; exit 1; }

# the whole sign-off run on the final layout, then the project's own checks of what it does not
# cover; every step runs, and each own check that misses stands in signoff/pending under its key
OWN_CHECKS := targets scan-check scan-shift x-check bist-macros
# --record renews runs/signoff.csv from a run that is to be recorded
SIGNOFF_FLAGS ?=

signoff: final
	@status=0; \
	$(MAKE) --no-print-directory bumps || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then echo "=== $$check passed"; \
	  else echo "=== $$check FAILED"; status=1; fi; \
	done; \
	exit $$status
