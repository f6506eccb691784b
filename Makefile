include flow/platform.mk
include flow/synth.mk
include flow/pnr.mk
include flow/scan_sim.mk
include flow/timing_checks.mk
include flow/layout_checks.mk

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
# The landing test: function, coverage and mutants at both levels, the
# four-state reset simulation, the partition placed, the early sign-off of
# each level, and the floorplan check. The steps are independent apart from
# the placement that the early runs and the floorplan check read, so CI runs
# them side by side (make -j), and each prints its time.
SIGNOFF_CORES ?= 8
CI_OUT := build/ci
timed = @start=$$(date +%s); $(1); status=$$?; \
  echo "test time: $@ $$(( $$(date +%s) - start )) s (exit $$status)"; exit $$status

TEST_STEPS := test-model test-function-dlt_cluster test-function-dlt_tracker test-four-state \
  test-early-dlt_tracker test-early-dlt_cluster test-floorplan
.PHONY: test $(TEST_STEPS) test-function test-early
test: $(TEST_STEPS)
test-function: test-function-dlt_cluster test-function-dlt_tracker
test-early: test-early-dlt_tracker test-early-dlt_cluster

test-model:
	$(call timed,python3 -m pytest -q tests)

FUNCTION_CHECKS := lock,design,bench,coverage,mutants
$(addprefix test-function-,$(PNR_LEVELS)): test-function-%:
	$(call timed,signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(CI_OUT)/$*.function)

test-four-state:
	$(call timed,tests/four_state/run.sh)

test-early-dlt_tracker: place-dlt_tracker abstract-early-dlt_tracker
	$(call timed,signoff run signoff/dlt_tracker.toml --early build/dlt_tracker/4_place.odb -j $(SIGNOFF_CORES) --out $(CI_OUT)/dlt_tracker.early)

test-early-dlt_cluster: synth-dlt_cluster
	$(call timed,signoff run signoff/dlt_cluster.toml --early build/dlt_cluster/1_synth.v -j $(SIGNOFF_CORES) --out $(CI_OUT)/dlt_cluster.early)

# The top is placed on the partition's early views, since the landing test
# does not route the partition.
test-floorplan: abstract-early-dlt_tracker synth-dlt_cluster
	$(call timed,$(MAKE) check-floorplan BLOCK_VIEWS=ready)

# HAND-OFF VIEWS
# GDS, LEF, one Liberty view per corner, netlist, SPEF and constraints of each
# level, and the partition's port budgets, which are its constraints. The kit
# has one set of extraction rules, so one SPEF serves every corner. The top
# also gets the H-tree script and the arrival at each of its taps, one corner
# a session.
HANDOFF_DIR := build/handoff
TAP_CORNERS := SS FF

.PHONY: handoff $(addprefix handoff-,$(PNR_LEVELS))
handoff: $(addprefix handoff-,$(PNR_LEVELS))

$(addprefix handoff-,$(PNR_LEVELS)): handoff-%: gds-% abstract-%
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*
	cp $(PNR_BUILD)/$*/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(PNR_BUILD)/$*/6_final.v $(HANDOFF_DIR)/$*/$*.v
	cp $(PNR_BUILD)/$*/6_final.spef $(HANDOFF_DIR)/$*/$*.spef
	cp $(PNR_BUILD)/$*/$*.lef $(foreach corner,$(CORNERS),$(PNR_BUILD)/$*/$*_$(corner).lib) $(HANDOFF_DIR)/$*/
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(HANDOFF_DIR)/$*/
	$(if $(filter dlt_cluster,$*),$(MAKE) --no-print-directory htree-taps picture)
	$(if $(filter dlt_tracker,$*),$(MAKE) --no-print-directory port-slack)

# A small picture of the top's merged GDS, for the README.
.PHONY: picture
picture:
	$(PYTHON_EXE) tools/layout/gds_picture.py $(PNR_BUILD)/dlt_cluster/6_final.gds $(HANDOFF_DIR)/dlt_cluster/dlt_cluster.png

# The partition's worst slack on each port group, for the budgets.
.PHONY: port-slack
port-slack:
	mkdir -p $(HANDOFF_DIR)/dlt_tracker
	$(foreach corner,$(TAP_CORNERS),$(call stage_env,dlt_tracker) CORNER=$(corner) \
	  LIB_FILES="$(LIB_FILES_$(corner))" SLACK_REPORT=$(PNR_BUILD)/dlt_tracker/port_slack_$(corner).rpt \
	  $(OPENROAD) -log $(PNR_BUILD)/dlt_tracker/port_slack_$(corner).log flow/scripts/port_slack.tcl &&) true
	{ printf '%-4s %-14s %5s %9s %9s\n' corner group ports 'setup' 'hold'; \
	  cat $(foreach corner,$(TAP_CORNERS),$(PNR_BUILD)/dlt_tracker/port_slack_$(corner).rpt); } \
	  > $(HANDOFF_DIR)/dlt_tracker/port_slack.rpt
	cat $(HANDOFF_DIR)/dlt_tracker/port_slack.rpt

.PHONY: htree-taps
htree-taps:
	mkdir -p $(HANDOFF_DIR)/dlt_cluster
	$(foreach corner,$(TAP_CORNERS),$(call stage_env,dlt_cluster) CORNER=$(corner) \
	  LIB_FILES="$(LIB_FILES_$(corner))" BLOCK_CORNER_LIBS="$(BLOCK_LIBS_dlt_cluster_$(corner))" \
	  TAP_REPORT=$(PNR_BUILD)/dlt_cluster/htree_taps_$(corner).rpt \
	  $(OPENROAD) -log $(PNR_BUILD)/dlt_cluster/htree_taps_$(corner).log flow/scripts/htree_taps.tcl &&) true
	{ printf '%-4s %-12s %-16s %9s %9s\n' corner tap feeds 'late (ps)' 'early (ps)'; \
	  cat $(foreach corner,$(TAP_CORNERS),$(PNR_BUILD)/dlt_cluster/htree_taps_$(corner).rpt); } \
	  > $(HANDOFF_DIR)/dlt_cluster/htree_taps.rpt
	cp flow/scripts/htree.tcl $(HANDOFF_DIR)/dlt_cluster/
	cat $(HANDOFF_DIR)/dlt_cluster/htree_taps.rpt

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, the
# partition first because the top's check of its levels reads that run, and
# then the project's own checks. Every step runs, and the target fails at the
# end if any step failed.
OWN_CHECKS := check-floorplan test-four-state check-flat-timing check-clock check-area check-chains \
  check-ir check-utilization scan-sim-dlt_tracker scan-sim-dlt_cluster

# A release run passes SIGNOFF_FLAGS=--release, which judges the release bars.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: handoff
	@status=0; \
	for level in $(PNR_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
