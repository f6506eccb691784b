PNR_LEVELS := dlt_tracker dlt_cluster
PNR_BUILD ?= build
CORNERS := SS TT FF
OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -no_init -threads $(THREADS)
PYTHON_EXE ?= python3

export PLACE_SITE MAKE_TRACKS SET_RC_TCL TAP_CELL HOLD_BUF_CELL

# LEVEL SETTINGS
# flow/LEVEL/config.mk holds plain NAME = VALUE lines. They reach the stage
# scripts as environment variables, quoted so that lists stay whole.
settings = $(shell sed -n "s/^\([A-Z_0-9]*\) *= *\(.*[^ ]\) *$$/'\1=\2'/p" flow/$(1)/config.mk)

SDC_FILE_dlt_tracker ?= constraints/dlt_tracker.func.sdc
SDC_FILE_dlt_cluster ?= constraints/dlt_cluster.func.sdc
SYNTH_NETLIST_dlt_tracker ?= build/dlt_tracker/1_synth.v
SYNTH_NETLIST_dlt_cluster ?= build/dlt_cluster/1_synth.v

# The top reads the partition as its abstract.
BLOCK_LEFS_dlt_tracker :=
BLOCK_LEFS_dlt_cluster := $(PNR_BUILD)/dlt_tracker/dlt_tracker.lef
BLOCK_LIBS_dlt_tracker_SS :=
BLOCK_LIBS_dlt_cluster_SS := $(PNR_BUILD)/dlt_tracker/dlt_tracker_SS.lib

stage_env = env $(call settings,$(1)) BUILD_DIR=$(PNR_BUILD)/$(1) \
  SYNTH_NETLIST=$(SYNTH_NETLIST_$(1)) SDC_FILE=$(SDC_FILE_$(1)) \
  BLOCK_LEFS="$(BLOCK_LEFS_$(1))" BLOCK_SLOW_LIBS="$(BLOCK_LIBS_$(1)_SS)"
stage_inputs = $(foreach file,flow/$(1)/config.mk $(SYNTH_NETLIST_$(1)) $(SDC_FILE_$(1)) \
  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIB_FILES) $(BLOCK_LEFS_$(1)) $(BLOCK_LIBS_$(1)_SS),-i $(file))

FLOORPLAN_TARGETS := $(addprefix floorplan-,$(PNR_LEVELS))
PDN_TARGETS := $(addprefix pdn-,$(PNR_LEVELS))
PLACE_TARGETS := $(addprefix place-,$(PNR_LEVELS))
ABSTRACT_TARGETS := $(addprefix abstract-,$(PNR_LEVELS))
.PHONY: $(FLOORPLAN_TARGETS) $(PDN_TARGETS) $(PLACE_TARGETS) $(ABSTRACT_TARGETS) check-floorplan

# FLOORPLAN
# Die, rows and tracks in Tcl, then macros, keep-outs and pins, then the scan
# flop swap, each on OpenDB in Python.
$(FLOORPLAN_TARGETS): floorplan-%: synth-% $(SLOW_CELL_LIBS)
	flow/scripts/stage.sh $(PNR_BUILD)/$*/2_1_floorplan_init.stamp $(call stage_inputs,$*) \
	  -i flow/scripts/floorplan.tcl -o $(PNR_BUILD)/$*/2_1_floorplan_init.odb \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/2_1_floorplan_init.log flow/scripts/floorplan.tcl
	flow/scripts/stage.sh $(PNR_BUILD)/$*/2_2_floorplan_macros.stamp -i flow/$*/config.mk \
	  -i $(PNR_BUILD)/$*/2_1_floorplan_init.odb -i flow/scripts/floorplan.py -o $(PNR_BUILD)/$*/2_2_floorplan_macros.odb \
	  -- $(call stage_env,$*) $(OPENROAD_PYTHON) -log $(PNR_BUILD)/$*/2_2_floorplan_macros.log flow/scripts/floorplan.py
	flow/scripts/stage.sh $(PNR_BUILD)/$*/2_floorplan.stamp -i $(PNR_BUILD)/$*/2_2_floorplan_macros.odb \
	  -i flow/scripts/scan_swap.py -o $(PNR_BUILD)/$*/2_floorplan.odb \
	  -- $(call stage_env,$*) $(OPENROAD_PYTHON) -log $(PNR_BUILD)/$*/2_3_scan_swap.log flow/scripts/scan_swap.py

floorplan-dlt_cluster: abstract-dlt_tracker

# POWER GRID
$(PDN_TARGETS): pdn-%: floorplan-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/3_pdn.stamp -i flow/$*/config.mk -i $(PNR_BUILD)/$*/2_floorplan.odb \
	  -i flow/scripts/pdn.tcl -o $(PNR_BUILD)/$*/3_pdn.odb \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/3_pdn.log flow/scripts/pdn.tcl

# PLACEMENT
# Global and detailed placement, then the slow-corner timing and a picture.
$(PLACE_TARGETS): place-%: pdn-%
	flow/scripts/stage.sh $(PNR_BUILD)/$*/4_place.stamp $(call stage_inputs,$*) -i $(PNR_BUILD)/$*/3_pdn.odb \
	  -i flow/scripts/place.tcl -o $(PNR_BUILD)/$*/4_place.odb -o $(PNR_BUILD)/$*/4_place.def -o $(PNR_BUILD)/$*/4_place_timing.rpt \
	  -- $(call stage_env,$*) $(OPENROAD) -log $(PNR_BUILD)/$*/4_place.log flow/scripts/place.tcl
	$(call stage_env,$*) $(PYTHON_EXE) flow/scripts/check_setup_log.py $(PNR_BUILD)/$*/4_place.log
	flow/scripts/stage.sh $(PNR_BUILD)/$*/4_place_image.stamp -i $(PNR_BUILD)/$*/4_place.def \
	  -i flow/scripts/image.py -o $(PNR_BUILD)/$*/4_place.png \
	  -- env IMAGE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_$*)" \
	    IMAGE_MACROS="$(MACROS) $(basename $(notdir $(BLOCK_LEFS_$*)))" \
	    $(PYTHON_EXE) flow/scripts/image.py $(PNR_BUILD)/$*/4_place.def $(PNR_BUILD)/$*/4_place.png

# ABSTRACT
# A LEF and one Liberty view per corner, each corner in a session of its own
# and with the constraints' drivers left out, because the driving cell of the
# clock port would count into every arc of the view.
$(ABSTRACT_TARGETS): abstract-%: place-% $(FAST_CELL_LIBS) $(TYPICAL_CELL_LIBS)
	$(foreach corner,$(CORNERS),flow/scripts/stage.sh $(PNR_BUILD)/$*/$*_$(corner).stamp \
	  -i flow/$*/config.mk -i $(PNR_BUILD)/$*/4_place.odb -i $(SDC_FILE_$*) -i flow/scripts/abstract.tcl \
	  $(foreach file,$(LIB_FILES_$(corner)),-i $(file)) -o $(PNR_BUILD)/$*/$*_$(corner).lib \
	  $(if $(filter SS,$(corner)),-o $(PNR_BUILD)/$*/$*.lef) \
	  -- $(call stage_env,$*) CORNER=$(corner) LIB_FILES="$(LIB_FILES_$(corner))" SDC_NO_DRIVERS=1 \
	    $(OPENROAD) -log $(PNR_BUILD)/$*/$*_$(corner).log flow/scripts/abstract.tcl &&) true

LIB_FILES_SS = $(SLOW_LIB_FILES)
LIB_FILES_TT = $(TYPICAL_LIB_FILES)
LIB_FILES_FF = $(FAST_LIB_FILES)

# FLOORPLAN AND SCAN TARGETS
# Every level is checked, and any failure or open item fails the target.
check-floorplan: $(PLACE_TARGETS)
	@status=0; \
	for level in $(PNR_LEVELS); do \
	  openroad -python -exit -no_init tools/check_floorplan.py $$level \
	    --odb $(PNR_BUILD)/$$level/4_place.odb || status=1; \
	done; \
	exit $$status
