# hand-off views of the routed block, one laypnr session for each corner

VIEWS := $(BUILD)/views
VIEW_SDC_FILES := $(addprefix $(VIEWS)/,$(MODE_SDC_FILES) constraints/rtu_clocks.sdc constraints/rtu_ports.sdc)
VIEW_FILES := $(VIEWS)/rtu.gds $(VIEWS)/rtu.lef $(VIEWS)/rtu_slow.lib $(VIEWS)/rtu_typical.lib $(VIEWS)/rtu_fast.lib \
	$(VIEWS)/rtu.spef $(VIEWS)/rtu.v $(VIEW_SDC_FILES)

.PHONY: views

views: $(VIEW_FILES)

# constraints as committed, beside the files that they source
$(VIEW_SDC_FILES): $(VIEWS)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/rtu.gds: $(LAYOUT)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

# the views read the copied constraints from their own folder
VIEW_SESSION = cd $(VIEWS) && VIEWS_CORNER=$(1) ODB=$(abspath $(RESULTS)/6_final.odb) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit $(CURDIR)/flow/views.tcl > logs/$(1).log 2>&1 || { tail -5 logs/$(1).log; exit 1; }

# the slow session also extracts the parasitics and writes the abstract
$(VIEWS)/rtu_slow.lib $(VIEWS)/rtu.spef $(VIEWS)/rtu.lef &: $(RESULTS)/6_final.odb flow/views.tcl $(VIEW_SDC_FILES)
	mkdir -p $(VIEWS)/logs
	$(call VIEW_SESSION,slow)

$(VIEWS)/rtu_typical.lib $(VIEWS)/rtu_fast.lib: $(VIEWS)/rtu_%.lib: $(VIEWS)/rtu.spef $(VIEWS)/rtu.lef flow/views.tcl $(VIEW_SDC_FILES)
	$(call VIEW_SESSION,$*)

# final netlist with scan and BIST; the flow leaves out taps, fillers and decaps, and every
# remaining cell must link to the slow Liberty
$(VIEWS)/rtu.v: $(RESULTS)/6_final.odb
	mkdir -p $(VIEWS)/logs
	cp $(RESULTS)/6_final.v $@.new
	if grep -qE '^\s*(TAPCELL|FILLER|DECAP)' $@.new; then echo "$@: physical-only cells in the netlist"; exit 1; fi
	grep -q '^\s*SDFH' $@.new
	grep -q 'u_bist' $@.new
	yosys -q -l $(VIEWS)/logs/netlist.log -p "$(foreach lib,$(SS_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $@.new; hierarchy -check -top rtu"
	mv $@.new $@
