PNR_LEVELS := dlt_tracker dlt_cluster
PNR_BUILD ?= build
CORNERS := SS TT FF
OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -no_init -threads $(THREADS)
PYTHON_EXE ?= python3

export PLACE_SITE MAKE_TRACKS SET_RC_TCL TAP_CELL HOLD_BUF_CELL FILL_CELLS RCX_RULES
export SCRIPTS_DIR := $(CURDIR)/flow/scripts

# LEVEL SETTINGS
# flow/LEVEL/config.mk holds plain NAME = VALUE lines under section headings.
# with_settings.sh exports them to the stage scripts at run time.
# A stage is redone when the sections of the settings that it or an earlier
# stage reads change, given as a digest of their lines; the command names
# only the file. The lists grow along the flow, so that an edit of the clock
# tree or ECO settings leaves the stages before them current.
# A trial names another settings file with CONFIG_LEVEL and its own PNR_BUILD.
CONFIG_dlt_tracker ?= flow/dlt_tracker/config.mk
CONFIG_dlt_cluster ?= flow/dlt_cluster/config.mk
sections = -v $(firstword $(shell for section in $(2); do \
  sed -n "/^. $$(echo $$section | tr _ ' ')\$$/,/^. [A-Z][A-Z ]*\$$/p" $(CONFIG_$(1)); done | sha256sum))
SECTIONS_PLACE := FLOORPLAN POWER_GRID PLACEMENT ROUTING CONSTRAINT_CHECK
SECTIONS_TREE := $(SECTIONS_PLACE) CLOCK_TREE
SECTIONS_ROUTE := $(SECTIONS_TREE) SCAN
SECTIONS_ECO := $(SECTIONS_ROUTE) ECO

SDC_FILE_dlt_tracker ?= constraints/dlt_tracker.func.sdc
SDC_FILE_dlt_cluster ?= constraints/dlt_cluster.func.sdc
SYNTH_NETLIST_dlt_tracker ?= build/dlt_tracker/1_synth.v
SYNTH_NETLIST_dlt_cluster ?= build/dlt_cluster/1_synth.v

# The top reads the partition as its abstract.
BLOCK_LEFS_dlt_tracker :=
BLOCK_LEFS_dlt_cluster := $(PNR_BUILD)/dlt_tracker/dlt_tracker.lef
BLOCK_LIBS_dlt_tracker_SS :=
BLOCK_LIBS_dlt_cluster_SS := $(PNR_BUILD)/dlt_tracker/dlt_tracker_SS.lib
BLOCK_LIBS_dlt_tracker_FF :=
BLOCK_LIBS_dlt_cluster_FF := $(PNR_BUILD)/dlt_tracker/dlt_tracker_FF.lib
BLOCK_GDS_dlt_tracker :=
BLOCK_GDS_dlt_cluster := $(PNR_BUILD)/dlt_tracker/6_final.gds

stage_env = env BUILD_DIR=$(PNR_BUILD)/$(1) \
  SYNTH_NETLIST=$(SYNTH_NETLIST_$(1)) SDC_FILE=$(SDC_FILE_$(1)) \
  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_SLOW_LIBS="$(BLOCK_LIBS_$(1)_SS)" BLOCK_FAST_LIBS="$(BLOCK_LIBS_$(1)_FF)" \
  flow/scripts/with_settings.sh $(CONFIG_$(1))
stage_inputs = $(foreach file,$(SYNTH_NETLIST_$(1)) $(SDC_FILE_$(1)) \
  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIB_FILES) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)_SS),-i $(file))
corner_inputs = $(call stage_inputs,$(1)) -i flow/scripts/corners.tcl \
  $(foreach file,$(FAST_LIB_FILES) $(BLOCK_LIBS_$(1)_FF),-i $(file))

FLOORPLAN_TARGETS := $(addprefix floorplan-,$(PNR_LEVELS))
PDN_TARGETS := $(addprefix pdn-,$(PNR_LEVELS))
PLACE_TARGETS := $(addprefix place-,$(PNR_LEVELS))
ABSTRACT_TARGETS := $(addprefix abstract-,$(PNR_LEVELS))
.PHONY: $(FLOORPLAN_TARGETS) $(PDN_TARGETS) $(PLACE_TARGETS) $(ABSTRACT_TARGETS) check-floorplan

# FLOORPLAN
# Die, rows and tracks in Tcl, then macros, keep-outs and pins, then the scan
# flop swap, each on OpenDB in Python.
$(FLOORPLAN_TARGETS): floorplan-%: synth-% $(SLOW_CELL_LIBS)
	flow/scripts/stage.sh $(PNR_BUILD)/$*/2_1_floorplan_init.stamp $(call stage_inputs,$*) $(call sections,$*,$(SECTIONS_PLACE)) \
	  -i flow/scripts/floorplan.tcl -o $(PNR_BUILD)/$*/2_1_floorplan_init.odb \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/2_1_floorplan_init.log flow/scripts/floorplan.tcl
	flow/scripts/stage.sh $(PNR_BUILD)/$*/2_2_floorplan_macros.stamp $(call sections,$*,$(SECTIONS_PLACE)) \
	  -i $(PNR_BUILD)/$*/2_1_floorplan_init.odb -i flow/scripts/floorplan.py -o $(PNR_BUILD)/$*/2_2_floorplan_macros.odb \
	  -- $(call stage_env,$*) $(OPENROAD_PYTHON) -log $(PNR_BUILD)/$*/2_2_floorplan_macros.log flow/scripts/floorplan.py
	flow/scripts/stage.sh $(PNR_BUILD)/$*/2_floorplan.stamp -i $(PNR_BUILD)/$*/2_2_floorplan_macros.odb $(call sections,$*,$(SECTIONS_PLACE)) \
	  -i flow/scripts/scan_swap.py -o $(PNR_BUILD)/$*/2_floorplan.odb \
	  -- $(call stage_env,$*) $(OPENROAD_PYTHON) -log $(PNR_BUILD)/$*/2_3_scan_swap.log flow/scripts/scan_swap.py

# BLOCK_VIEWS=ready takes the partition's views as they stand in the build
# folder, so that the top can be run on its own while the partition is
# worked on.
ifneq ($(BLOCK_VIEWS),ready)
floorplan-dlt_cluster: abstract-dlt_tracker
endif

# POWER GRID
$(PDN_TARGETS): pdn-%: floorplan-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/3_pdn.stamp $(call sections,$*,$(SECTIONS_PLACE)) -i $(PNR_BUILD)/$*/2_floorplan.odb \
	  -i flow/scripts/pdn.tcl -o $(PNR_BUILD)/$*/3_pdn.odb \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/3_pdn.log flow/scripts/pdn.tcl

# PLACEMENT
# Global and detailed placement, then the slow-corner timing and a picture.
$(PLACE_TARGETS): place-%: pdn-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/4_place.stamp $(call stage_inputs,$*) $(call sections,$*,$(SECTIONS_PLACE)) -i $(PNR_BUILD)/$*/3_pdn.odb \
	  -i flow/scripts/place.tcl -o $(PNR_BUILD)/$*/4_place.odb -o $(PNR_BUILD)/$*/4_place.def -o $(PNR_BUILD)/$*/4_place_timing.rpt \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/4_place.log flow/scripts/place.tcl
	$(call stage_env,$*) $(PYTHON_EXE) flow/scripts/check_setup_log.py $(PNR_BUILD)/$*/4_place.log
	flow/scripts/stage.sh $(PNR_BUILD)/$*/4_place_image.stamp -i $(PNR_BUILD)/$*/4_place.def \
	  -i flow/scripts/image.py -o $(PNR_BUILD)/$*/4_place.png \
	  -- env IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*)" \
	    IMAGE_MACROS="$(MACROS) $(basename $(notdir $(BLOCK_LEFS_$*)))" \
	    $(PYTHON_EXE) flow/scripts/image.py $(PNR_BUILD)/$*/4_place.def $(PNR_BUILD)/$*/4_place.png

# CLOCK TREE
# The tree with the memories' clock pins on its leaves, then the scan chains,
# then setup and hold repair at both corners.
TREE_TARGETS := $(addprefix tree-,$(PNR_LEVELS))
STITCH_TARGETS := $(addprefix stitch-,$(PNR_LEVELS))
CTS_TARGETS := $(addprefix cts-,$(PNR_LEVELS))
GRT_TARGETS := $(addprefix grt-,$(PNR_LEVELS))
ROUTE_TARGETS := $(addprefix route-,$(PNR_LEVELS))
ECO_TARGETS := $(addprefix eco-,$(PNR_LEVELS))
ECO_TOUCH_TARGETS := $(addprefix eco-touch-,$(PNR_LEVELS))
WINDOW_TARGETS := $(addprefix eco-window-,$(PNR_LEVELS))
FINAL_TARGETS := $(addprefix final-,$(PNR_LEVELS))
GDS_TARGETS := $(addprefix gds-,$(PNR_LEVELS))
.PHONY: $(TREE_TARGETS) $(STITCH_TARGETS) $(CTS_TARGETS) $(GRT_TARGETS) $(ROUTE_TARGETS) $(ECO_TARGETS) $(ECO_TOUCH_TARGETS) $(WINDOW_TARGETS) $(FINAL_TARGETS) $(GDS_TARGETS)

$(TREE_TARGETS): tree-%: place-% $(FAST_CELL_LIBS)
	flow/scripts/stage.sh $(PNR_BUILD)/$*/5_0_tree.stamp $(call corner_inputs,$*) $(call sections,$*,$(SECTIONS_TREE)) \
	  -i $(PNR_BUILD)/$*/4_place.odb -i flow/scripts/cts_tree.tcl -i flow/scripts/clock_leaves.tcl -i flow/scripts/htree.tcl \
	  -o $(PNR_BUILD)/$*/5_0_tree.odb \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/5_0_tree.log flow/scripts/cts_tree.tcl

# SCAN STITCHING
# Chains by clock leaf and location on the database with its tree, one clock
# domain each.
$(STITCH_TARGETS): stitch-%: tree-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/5_0_scan.stamp $(call sections,$*,$(SECTIONS_ROUTE)) -i $(PNR_BUILD)/$*/5_0_tree.odb \
	  -i flow/scripts/scan_stitch.py -o $(PNR_BUILD)/$*/5_0_scan.odb -o $(PNR_BUILD)/$*/scan_chains.json \
	  -- $(call stage_env,$*) $(OPENROAD_PYTHON) -log $(PNR_BUILD)/$*/5_0_scan.log flow/scripts/scan_stitch.py

$(CTS_TARGETS): cts-%: stitch-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/5_cts.stamp $(call corner_inputs,$*) $(call sections,$*,$(SECTIONS_ROUTE)) \
	  -i $(PNR_BUILD)/$*/5_0_scan.odb -i flow/scripts/cts.tcl -o $(PNR_BUILD)/$*/5_cts.odb \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/5_cts.log flow/scripts/cts.tcl

# GLOBAL ROUTE
# The top routes its H-tree in this stage too (grt_htree.tcl).
GRT_SCRIPT_dlt_tracker := flow/scripts/grt.tcl
GRT_SCRIPT_dlt_cluster := flow/scripts/grt_htree.tcl
$(GRT_TARGETS): grt-%: cts-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/5_1_grt.stamp $(call corner_inputs,$*) $(call sections,$*,$(SECTIONS_ROUTE)) -i $(PNR_BUILD)/$*/5_cts.odb \
	  $(foreach file,$(sort flow/scripts/grt.tcl $(GRT_SCRIPT_$*)),-i $(file)) -o $(PNR_BUILD)/$*/5_1_grt.odb \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/5_1_grt.log $(GRT_SCRIPT_$*)

# DETAILED ROUTE
$(ROUTE_TARGETS): route-%: grt-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/5_2_route.stamp $(call corner_inputs,$*) $(call sections,$*,$(SECTIONS_ROUTE)) -i $(PNR_BUILD)/$*/5_1_grt.odb \
	  -i flow/scripts/route.tcl -o $(PNR_BUILD)/$*/5_2_route.odb \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/5_2_route.log flow/scripts/route.tcl

# ECO
# The routed database's parasitics are extracted in a session of their own.
# Slew, setup and hold repair on them, clock leaves split, and only the
# touched nets routed again.
$(ECO_TARGETS): eco-%: route-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/5_2_route_extracted.stamp -i $(PNR_BUILD)/$*/5_2_route.odb \
	  -i flow/scripts/extract.tcl -o $(PNR_BUILD)/$*/5_2_route_extracted.spef \
	  -- $(call stage_env,$*) EXTRACT_DB=$(PNR_BUILD)/$*/5_2_route.odb EXTRACT_SPEF=$(PNR_BUILD)/$*/5_2_route_extracted.spef \
	    $(OPENROAD) -log $(PNR_BUILD)/$*/5_2_route_extracted.log flow/scripts/extract.tcl
	flow/scripts/stage.sh $(PNR_BUILD)/$*/5_3_eco.stamp $(call corner_inputs,$*) $(call sections,$*,$(SECTIONS_ECO)) -i $(PNR_BUILD)/$*/5_2_route.odb \
	  -i $(PNR_BUILD)/$*/5_2_route_extracted.spef -i flow/scripts/eco_route.tcl \
	  -i flow/scripts/eco.tcl -i flow/scripts/clock_leaves.tcl -i flow/scripts/partition_hold.tcl -i flow/scripts/grid_eco.tcl -i flow/scripts/spine_trim.tcl -o $(PNR_BUILD)/$*/5_3_eco.odb \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/5_3_eco.log flow/scripts/eco.tcl

# FILL, NETLISTS AND PARASITICS
# A second round on the first one's routing: what that routing moved is
# repaired, and only the touched nets are routed again.
$(ECO_TOUCH_TARGETS): eco-touch-%: eco-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/5_4_eco.stamp $(call corner_inputs,$*) $(call sections,$*,$(SECTIONS_ECO)) -i $(PNR_BUILD)/$*/5_3_eco.odb \
	  -i $(PNR_BUILD)/$*/5_3_eco_extracted.spef -i flow/scripts/eco_touch.tcl -i flow/scripts/eco_route.tcl -i flow/scripts/port_registers.tcl -i flow/scripts/partition_hold.tcl -i flow/scripts/hold_swap.tcl -o $(PNR_BUILD)/$*/5_4_eco.odb \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/5_4_eco.log flow/scripts/eco_touch.tcl

# SETUP AGAINST HOLD
# The buffers before endpoints short of setup take the masters that balance
# setup and hold best on the routed database. The stage's settings are a
# file of their own, so that the ECO stages before it stay current.
$(WINDOW_TARGETS): eco-window-%: eco-touch-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/5_5_eco.stamp $(call corner_inputs,$*) $(call sections,$*,$(SECTIONS_ECO)) -i $(PNR_BUILD)/$*/5_4_eco.odb \
	  -i flow/$*/window.mk -i flow/scripts/window_eco.tcl -i flow/scripts/eco_route.tcl -i flow/scripts/hold_swap.tcl -o $(PNR_BUILD)/$*/5_5_eco.odb \
	  -- flow/scripts/with_settings.sh flow/$*/window.mk $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/5_5_eco.log flow/scripts/window_eco.tcl

$(FINAL_TARGETS): final-%: eco-window-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/6_final.stamp $(call corner_inputs,$*) $(call sections,$*,$(SECTIONS_ECO)) -i $(PNR_BUILD)/$*/5_5_eco.odb \
	  -i flow/scripts/final.tcl -o $(PNR_BUILD)/$*/6_final.odb -o $(PNR_BUILD)/$*/6_final.def \
	  -o $(PNR_BUILD)/$*/6_final.v -o $(PNR_BUILD)/$*/6_final.spef \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/6_final.log flow/scripts/final.tcl

# GDS
# KLayout reads the DEF with a technology file whose LEF paths are absolute,
# and merges the cells' and the partition's GDS. The memories have no layout
# in the kit and stay empty.
GDS_ALLOW_EMPTY := fakeram.*|dlt_ram2p.*
$(GDS_TARGETS): gds-%: final-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/6_final_gds.stamp -i $(PNR_BUILD)/$*/6_final.def \
	  $(foreach file,$(CELL_GDS) $(BLOCK_GDS_$*) $(KLAYOUT_TECH_FILE),-i $(file)) -o $(PNR_BUILD)/$*/6_final.gds \
	  -- sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	    --output $(PNR_BUILD)/$*/klayout.lyt --lef-files $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*)) \
	    --reference-dir $(abspath $(PNR_BUILD)/$*) && \
	    GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$* -rd in_def=$(PNR_BUILD)/$*/6_final.def \
	    -rd in_files="$(CELL_GDS) $(BLOCK_GDS_$*)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$(PNR_BUILD)/$*/6_final.gds -rd tech_file=$(PNR_BUILD)/$*/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > $(PNR_BUILD)/$*/6_final_gds.log 2>&1 || { tail $(PNR_BUILD)/$*/6_final_gds.log; exit 1; }'

# ABSTRACT
# A LEF and one Liberty view per corner, each corner in a session of its own
# and with the constraints' drivers left out, because the driving cell of the
# clock port would count into every arc of the view.
$(ABSTRACT_TARGETS): abstract-%: final-% $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)
	$(foreach corner,$(CORNERS),flow/scripts/stage.sh $(PNR_BUILD)/$*/$*_$(corner).stamp \
	  $(call sections,$*,$(SECTIONS_ECO)) -i $(PNR_BUILD)/$*/6_final.odb -i $(PNR_BUILD)/$*/6_final.spef \
	  -i $(SDC_FILE_$*) -i flow/scripts/abstract.tcl \
	  $(foreach file,$(LIB_FILES_$(corner)),-i $(file)) -o $(PNR_BUILD)/$*/$*_$(corner).lib \
	  $(if $(filter SS,$(corner)),-o $(PNR_BUILD)/$*/$*.lef) \
	  -- $(call stage_env,$*) CORNER=$(corner) LIB_FILES="$(LIB_FILES_$(corner))" SDC_NO_DRIVERS=1 ABSTRACT_SOURCE=final \
	    $(OPENROAD) -log $(PNR_BUILD)/$*/$*_$(corner).log flow/scripts/abstract.tcl &&) true

# ABSTRACT FROM THE CLOCK TREE
# The views from the database after the tree and its repair, with propagated
# clocks and estimated wires, so that the top can be placed and routed while
# the partition routes. They take the real views' names, and the top is then
# timed again on the routed partition's views.
CTS_ABSTRACT_TARGETS := $(addprefix abstract-cts-,$(PNR_LEVELS))
.PHONY: $(CTS_ABSTRACT_TARGETS)
$(CTS_ABSTRACT_TARGETS): abstract-cts-%: cts-% $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)
	$(foreach corner,$(CORNERS),flow/scripts/stage.sh $(PNR_BUILD)/$*/$*_$(corner)_cts.stamp \
	  $(call sections,$*,$(SECTIONS_ROUTE)) -i $(PNR_BUILD)/$*/5_cts.odb -i $(SDC_FILE_$*) -i flow/scripts/abstract.tcl \
	  $(foreach file,$(LIB_FILES_$(corner)),-i $(file)) -o $(PNR_BUILD)/$*/$*_$(corner).lib \
	  $(if $(filter SS,$(corner)),-o $(PNR_BUILD)/$*/$*.lef) \
	  -- $(call stage_env,$*) CORNER=$(corner) LIB_FILES="$(LIB_FILES_$(corner))" SDC_NO_DRIVERS=1 ABSTRACT_SOURCE=cts \
	    $(OPENROAD) -log $(PNR_BUILD)/$*/$*_$(corner)_cts.log flow/scripts/abstract.tcl &&) true

# EARLY ABSTRACT
# The same views from the placed database, with ideal clocks, for the early
# sign-off of the top in the landing test. They take the real views' names.
EARLY_ABSTRACT_TARGETS := $(addprefix abstract-early-,$(PNR_LEVELS))
.PHONY: $(EARLY_ABSTRACT_TARGETS)
$(EARLY_ABSTRACT_TARGETS): abstract-early-%: place-% $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)
	$(foreach corner,$(CORNERS),flow/scripts/stage.sh $(PNR_BUILD)/$*/$*_$(corner)_early.stamp \
	  $(call sections,$*,$(SECTIONS_PLACE)) -i $(PNR_BUILD)/$*/4_place.odb -i $(SDC_FILE_$*) -i flow/scripts/abstract.tcl \
	  $(foreach file,$(LIB_FILES_$(corner)),-i $(file)) -o $(PNR_BUILD)/$*/$*_$(corner).lib \
	  $(if $(filter SS,$(corner)),-o $(PNR_BUILD)/$*/$*.lef) \
	  -- $(call stage_env,$*) CORNER=$(corner) LIB_FILES="$(LIB_FILES_$(corner))" SDC_NO_DRIVERS=1 ABSTRACT_SOURCE=place \
	    $(OPENROAD) -log $(PNR_BUILD)/$*/$*_$(corner)_early.log flow/scripts/abstract.tcl &&) true

LIB_FILES_SS = $(SLOW_LIB_FILES)
LIB_FILES_TT = $(TYPICAL_LIB_FILES)
LIB_FILES_FF = $(FAST_LIB_FILES)

# FLOORPLAN AND SCAN TARGETS
# Every level is checked, and any failure or open item fails the target.
check-floorplan: $(PLACE_TARGETS) $(STITCH_TARGETS)
	@status=0; \
	for level in $(PNR_LEVELS); do \
	  openroad -python -exit -no_init tools/check_floorplan.py $$level \
	    --odb $(PNR_BUILD)/$$level/4_place.odb --chains-odb $(PNR_BUILD)/$$level/5_0_scan.odb || status=1; \
	done; \
	exit $$status

# CLOCK ARRIVALS
# Latest clock arrival at every flop and memory clock pin of a database, for
# judging a tree on placement, global-route or extracted parasitics
# (tools/timing/clock_arrivals.tcl).
CLOCK_ARRIVAL_TARGETS := $(addprefix clock-arrivals-,$(PNR_LEVELS))
.PHONY: $(CLOCK_ARRIVAL_TARGETS)
$(CLOCK_ARRIVAL_TARGETS): clock-arrivals-%: $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS)
	$(call stage_env,$*) DB=$(or $(DB),$(PNR_BUILD)/$*/5_1_grt.odb) PARASITICS=$(or $(PARASITICS),global_routing) \
	  SPEF=$(SPEF) openroad -exit -no_init -threads $(THREADS) tools/timing/clock_arrivals.tcl
