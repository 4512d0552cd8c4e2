# netlist simulations: poppy, four states from X, the kit's cell models without timing

POPPY := poppy
SIMULATE = $(POPPY) sim -f {filelist} --top {top} --seed 1 --threads 4 --build-threads 4 -nospecify

NETLIST ?= $(LAYOUT)/6_final.v
SCAN_CHAINS ?= $(RESULTS)/scan_chains_cts.txt
SIM_DIR = $(abspath $(BUILD)/sims)
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MEMORY_MODEL := tb/fakeram7_64x256.sv

.PHONY: x-check scan-shift bist-macros

# functional use from reset, no control output unknown
x-check: $(NETLIST) tests/netlist/x_check.py tests/netlist/x_check_tb.sv $(MEMORY_MODEL)
	python3 tests/netlist/x_check.py --netlist $(NETLIST) $(foreach model,$(CELL_MODELS),--cells $(model)) \
	  --model $(MEMORY_MODEL) --work $(SIM_DIR)/x_check --simulator "$(SIMULATE)"

# every chain shifted at 100 MHz
scan-shift: $(NETLIST) $(SCAN_CHAINS) scripts/scan_shift_sim.py $(MEMORY_MODEL)
	python3 scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  $(foreach model,$(CELL_MODELS),--cells $(model)) --model $(MEMORY_MODEL) \
	  --work $(SIM_DIR)/scan_shift --period-ns 10 --simulator "$(SIMULATE)"

# BIST through the TAP, every memory good and then each with a stuck bit; one cache keeps the compiled netlist
bist-macros: $(NETLIST) tests/netlist/bist_macros.py tests/netlist/bist_macros_tb.sv tb/tap_driver.sv $(MEMORY_MODEL)
	python3 tests/netlist/bist_macros.py --netlist $(NETLIST) $(foreach model,$(CELL_MODELS),--cells $(model)) \
	  --model $(MEMORY_MODEL) --lanes $(LANES) --work $(SIM_DIR)/bist_macros \
	  --simulator "$(SIMULATE) --cache $(SIM_DIR)/bist_macros/cache"
