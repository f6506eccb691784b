include flow/platform.mk
include flow/synth.mk
include flow/pnr.mk

# OWN MEMORY VIEWS
# The committed views must equal what the generator writes now.
.PHONY: views
views:
	@rm -rf build/views
	$(PYTHON) tools/gen_ram2p.py --root build/views
	@status=0; \
	for file in views/dlt_ram2p_128x64.lef views/dlt_ram2p_128x64.lib models/dlt_ram2p_128x64.sv; do \
	  if ! cmp -s build/views/$$file $$file; then echo "views: $$file differs from tools/gen_ram2p.py's output"; status=1; fi; \
	done; \
	exit $$status

# PROTOCOL MODELS
# Run by hand, outside CI.
.PHONY: model
model:
	model/murphi/run.sh

# TESTS
# The landing test: function at both levels with mutants, the partition
# placed, the early sign-off of each level, and the floorplan check.
SIGNOFF_CORES ?= 8
CI_OUT := build/ci

.PHONY: test test-model test-function test-early
test: test-model test-function test-early check-floorplan

test-model:
	python3 -m pytest -q tests

test-function:
	signoff run signoff/dlt_cluster.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/dlt_cluster.function
	signoff run signoff/dlt_tracker.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/dlt_tracker.function

test-early: place-dlt_tracker abstract-dlt_tracker synth-dlt_cluster
	signoff run signoff/dlt_tracker.toml --early build/dlt_tracker/4_place.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/dlt_tracker.early
	signoff run signoff/dlt_cluster.toml --early build/dlt_cluster/1_synth.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/dlt_cluster.early
