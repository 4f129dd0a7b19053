# Implementation flow of both levels, as cluster-STAGE and top-STAGE

# Builds go to build/LEVEL/REVISION. A stage runs again only when the content
# of its inputs has changed, whatever their dates.

REVISION  ?= base
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

export REVISION NUM_CORES FLOW_HOME
export PROJECT_ROOT := $(CURDIR)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

STAGES := synth floorplan pdn scan global_place stitch repair place views check check_settings image ci

cluster-%:
	@$(MAKE) --no-print-directory LEVEL=imsic_cluster $*

top-%:
	@$(MAKE) --no-print-directory LEVEL=imsic_top $*

# The top is placed with the partition's placed views.
$(addprefix top-,floorplan pdn scan global_place stitch repair place check image ci): cluster-views

ifdef LEVEL

include flow/$(LEVEL)/config.mk

export RUN_DIR := build/$(LEVEL)/$(REVISION)
export SDC_FILE := $(PROJECT_ROOT)/constraints/$(LEVEL).sdc
RUN := $(RUN_DIR)
STAGE := flow/scripts/run_stage.sh
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
LOAD := flow/scripts/load.tcl $(SDC_FILE) flow/$(LEVEL)/config.mk $(MACRO_LIBS)
RTL := $(shell jq -r '.files[]' designs/$(LEVEL).json)

.PHONY: $(STAGES)

# Synthesis by ORFS, writing into the run folder
# DONT_USE_CELLS goes on the command line because the platform overwrites it.
# DFFHQx4 is barred so that every flop maps to DFFHQN, which has a scan twin.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(RUN) RESULTS_DIR=$(PROJECT_ROOT)/$(RUN) LOG_DIR=$(PROJECT_ROOT)/$(RUN)/logs/orfs \
  REPORTS_DIR=$(PROJECT_ROOT)/$(RUN)/reports OBJECTS_DIR=$(PROJECT_ROOT)/$(RUN)/objects \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
synth:
	@$(STAGE) $(RUN)/1_synth.stamp $(RUN)/logs/1_synth.log $(RTL) designs/$(LEVEL).json $(wildcard flow/$(LEVEL)/*.mk flow/$(LEVEL)/synth_*.tcl) $(SDC_FILE) -- \
	  sh -c '$(ORFS) clean_synth && $(ORFS) $(PROJECT_ROOT)/$(RUN)/1_2_yosys.v'
	@grep -E "^ +[0-9]+ +[0-9.E+]+ cells$$|Chip area" $(RUN)/reports/synth_stat.txt

floorplan: synth
	@$(STAGE) $(RUN)/2_floorplan.stamp $(RUN)/logs/2_floorplan.log $(RUN)/1_2_yosys.v flow/$(LEVEL)/floorplan.tcl $(LOAD) $(MACRO_LEFS) -- \
	  $(OPENROAD) flow/$(LEVEL)/floorplan.tcl

pdn: floorplan
	@$(STAGE) $(RUN)/3_pdn.stamp $(RUN)/logs/3_pdn.log $(RUN)/2_floorplan.odb flow/$(LEVEL)/pdn.tcl $(LOAD) -- \
	  $(OPENROAD) flow/$(LEVEL)/pdn.tcl

scan: pdn
	@$(STAGE) $(RUN)/4_scan.stamp $(RUN)/logs/4_scan.log $(RUN)/3_pdn.odb flow/scripts/scan.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/scan.tcl

global_place: scan
	@$(STAGE) $(RUN)/5_1_place.stamp $(RUN)/logs/5_1_place.log $(RUN)/4_scan.odb flow/scripts/place.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/place.tcl
	@cat $(RUN)/reports/5_1_place.summary

stitch: global_place
	@$(STAGE) $(RUN)/5_2_stitch.stamp $(RUN)/logs/5_2_stitch.log $(RUN)/5_1_place.odb flow/scripts/stitch.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/stitch.tcl

repair: stitch
	@$(STAGE) $(RUN)/5_3_repair.stamp $(RUN)/logs/5_3_repair.log $(RUN)/5_2_stitch.odb flow/scripts/repair.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/repair.tcl
	@cat $(RUN)/reports/5_3_repair.summary

place: repair
	@$(STAGE) $(RUN)/5_4_detail_place.stamp $(RUN)/logs/5_4_detail_place.log $(RUN)/5_3_repair.odb flow/scripts/detail_place.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/detail_place.tcl
	@cat $(RUN)/reports/5_4_detail_place.summary

# Abstract and timing views of the placed partition, one corner a session
views: place
	@for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(STAGE) $(RUN)/views_$$corner.stamp $(RUN)/logs/views_$$corner.log \
	    $(RUN)/5_4_detail_place.odb flow/scripts/views.tcl $(LOAD) -- \
	    $(OPENROAD) flow/scripts/views.tcl || exit 1; \
	done

check: place
	@CHECK_ODB=$(RUN)/5_4_detail_place.odb openroad -python -exit scripts/check_floorplan.py

# The same check on any database of this level, named by CHECK_ODB
check_settings:
	@openroad -python -exit scripts/check_floorplan.py

# Picture for runs/
image: place
	@IMAGE_FILE=runs/$(LEVEL)_$(REVISION)_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/image.tcl > $(RUN)/logs/image.log 2>&1

# Continuous integration: through global placement and scan stitching, then
# the flow's own checks
ci: stitch
	$(OPENROAD) flow/scripts/ci_checks.tcl

endif
