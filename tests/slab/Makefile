# Slab tester unit test, run from the repository root:
#   make -f tests/slab/Makefile            simulate against tests/cases/slab_vectors.hex
#   make -f tests/slab/Makefile vectors    write the vectors again from the reference model
#   make -f tests/slab/Makefile CASES=file simulate against other vectors
# FRACTION_BITS sets the reduced format of both the vectors and the slab tester,
# for example FRACTION_BITS=11 CASES=build/slab/vectors_11.hex vectors sim.

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/slab
CASES ?= $(ROOT)/tests/cases/slab_vectors.hex
COUNT ?= 4000
SEED ?= 1
FRACTION_BITS ?= 7
OBJ := $(BUILD)/obj_$(FRACTION_BITS)

RTL := $(ROOT)/rtl/slab_offset.sv $(ROOT)/rtl/slab_plane.sv $(ROOT)/rtl/slab_product.sv \
       $(ROOT)/rtl/slab_test.sv

.PHONY: sim lint vectors clean

sim: $(OBJ)/Vslab_tb
	$(OBJ)/Vslab_tb +cases=$(CASES)

# the node's pointer indexes and reserved fields are not read here
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -GRP_FRACTION_BITS=$(FRACTION_BITS) \
	  --top-module slab_test $(RTL)

$(OBJ)/Vslab_tb: $(RTL) $(ROOT)/tests/slab/slab_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps --top-module slab_tb \
	  -GFRACTION_BITS=$(FRACTION_BITS) --Mdir $(OBJ) -j 4 $(RTL) $(ROOT)/tests/slab/slab_tb.sv

vectors:
	python3 $(ROOT)/tests/slab/gen_slab_vectors.py --count $(COUNT) --seed $(SEED) \
	  --fraction-bits $(FRACTION_BITS) --output $(CASES)

clean:
	rm -rf $(BUILD)/obj_*
