# the specification's targets that sign-off does not measure, on the routed layout;
# each miss is also written as a key and its figure, a row for the pending list
TARGETS_CHAINS ?= $(RESULTS)/scan_chains_cts.txt

.PHONY: targets

targets: $(LAYOUT)/6_final_targets.txt

$(LAYOUT)/6_final_targets.txt: $(LAYOUT)/6_final.def $(TARGETS_CHAINS) scripts/check_targets.py \
		scripts/check_floorplan.py scripts/check_scan.py
	python3 scripts/check_targets.py --def $< --chains $(TARGETS_CHAINS) $(foreach lef,$(LEF_FILES),--lef $(lef)) \
	  --misses $(LAYOUT)/6_final_targets.misses > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
