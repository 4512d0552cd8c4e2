# Slab tester unit test, run from the repository root:
#   make -f tests/slab/Makefile            simulate against tests/cases/slab_vectors.hex
#   make -f tests/slab/Makefile vectors    write the vectors again from the reference model
#   make -f tests/slab/Makefile CASES=file simulate against other vectors

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/slab
CASES ?= $(ROOT)/tests/cases/slab_vectors.hex
COUNT ?= 4000
SEED ?= 1

RTL := $(ROOT)/rtl/slab_offset.sv $(ROOT)/rtl/slab_plane.sv $(ROOT)/rtl/slab_product.sv \
       $(ROOT)/rtl/slab_test.sv

.PHONY: sim lint vectors clean

sim: $(BUILD)/obj/Vslab_tb
	$(BUILD)/obj/Vslab_tb +cases=$(CASES)

# the node's pointer indexes and reserved fields are not read here
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module slab_test $(RTL)

$(BUILD)/obj/Vslab_tb: $(RTL) $(ROOT)/tests/slab/slab_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps --top-module slab_tb \
	  --Mdir $(BUILD)/obj -j 4 $(RTL) $(ROOT)/tests/slab/slab_tb.sv

vectors:
	python3 $(ROOT)/tests/slab/gen_slab_vectors.py --count $(COUNT) --seed $(SEED) \
	  --output $(ROOT)/tests/cases/slab_vectors.hex

clean:
	rm -rf $(BUILD)/obj
