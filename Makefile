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

STAGES := synth floorplan pdn scan global_place stitch spares repair place cts cts_repair grt fill drt eco final gds views \
  check check_settings figures bumps image routed_image spares_image ci

cluster-%:
	@$(MAKE) --no-print-directory LEVEL=imsic_cluster $*

top-%:
	@$(MAKE) --no-print-directory LEVEL=imsic_top $*

# The top is placed with the routed partition's views, and its GDS takes
# the partition's.
$(addprefix top-,floorplan pdn scan global_place stitch spares repair place check image ci): cluster-views
top-gds: cluster-gds cluster-views

# Both revisions of both levels to GDS, signoff at each level and the own
# checks on the final layouts, side by side where the steps do not wait for
# each other (scripts/signoff_flow.sh)
.PHONY: signoff
signoff:
	@scripts/signoff_flow.sh

ifdef LEVEL

include flow/$(LEVEL)/config.mk

export RUN_DIR := build/$(LEVEL)/$(REVISION)
export SDC_FILE := $(PROJECT_ROOT)/constraints/$(LEVEL).sdc
# Every stage times the functional clocks with scan_en free (the SDC's flow
# mode); stages that judge a mode of their own set SDC_MODE themselves.
export SDC_MODE := flow
RUN := $(RUN_DIR)
STAGE := flow/scripts/run_stage.sh
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
LOAD := flow/scripts/load.tcl $(SDC_FILE) flow/$(LEVEL)/config.mk $(MACRO_LIBS) $(PARTITION_VIEW_FILES)
# The final revision's sources are the copies in build/moderation.
DESIGN_FILE := designs/$(LEVEL)$(if $(filter final,$(REVISION)),_final).json
RTL := $(shell jq -r '.files[]' $(DESIGN_FILE))
export MACRO_LEFS
export GDS_INPUTS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(MACRO_GDS)

.PHONY: $(STAGES)

# Synthesis by ORFS, writing into the run folder
# DONT_USE_CELLS goes on the command line because the platform overwrites it.
# DFFHQx4 is barred so that every flop maps to DFFHQN, which has a scan twin.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/$(RUN) RESULTS_DIR=$(PROJECT_ROOT)/$(RUN) LOG_DIR=$(PROJECT_ROOT)/$(RUN)/logs/orfs \
  REPORTS_DIR=$(PROJECT_ROOT)/$(RUN)/reports OBJECTS_DIR=$(PROJECT_ROOT)/$(RUN)/objects \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
ifeq ($(REVISION),final)
# The moderation patches are applied again whenever a patch or a frozen
# source changes. VERILOG_FILES goes on the command line because config.mk
# lists the base revision's sources.
$(RTL) &: scripts/moderation.sh $(wildcard eco/moderation/*.patch rtl/* model/* tb/*)
	@scripts/moderation.sh

synth: $(RTL)
	@$(STAGE) $(RUN)/1_synth.stamp $(RUN)/logs/1_synth.log $(RTL) $(DESIGN_FILE) $(wildcard flow/$(LEVEL)/*.mk flow/$(LEVEL)/synth_*.tcl) $(SDC_FILE) -- \
	  sh -c '$(ORFS) clean_synth && $(ORFS) VERILOG_FILES="$(addprefix $(PROJECT_ROOT)/,$(RTL))" $(PROJECT_ROOT)/$(RUN)/1_2_yosys.v'
	@grep -E "^ +[0-9]+ +[0-9.E+]+ cells$$|Chip area" $(RUN)/reports/synth_stat.txt

# The final revision is placed on the base revision's floorplan. Note that
# a BASE_RUN given to a top- target reaches the partition's stages as well.
BASE_RUN ?= build/$(LEVEL)/base
export BASE_RUN
floorplan: synth
	@$(STAGE) $(RUN)/2_floorplan.stamp $(RUN)/logs/2_floorplan.log $(RUN)/1_2_yosys.v $(BASE_RUN)/2_floorplan.odb \
	  flow/scripts/floorplan_from_base.tcl flow/scripts/port_nets.tcl $(LOAD) $(MACRO_LEFS) -- \
	  $(OPENROAD) flow/scripts/floorplan_from_base.tcl
else
synth:
	@$(STAGE) $(RUN)/1_synth.stamp $(RUN)/logs/1_synth.log $(RTL) designs/$(LEVEL).json $(wildcard flow/$(LEVEL)/*.mk flow/$(LEVEL)/synth_*.tcl) $(SDC_FILE) -- \
	  sh -c '$(ORFS) clean_synth && $(ORFS) $(PROJECT_ROOT)/$(RUN)/1_2_yosys.v'
	@grep -E "^ +[0-9]+ +[0-9.E+]+ cells$$|Chip area" $(RUN)/reports/synth_stat.txt

floorplan: synth
	@$(STAGE) $(RUN)/2_floorplan.stamp $(RUN)/logs/2_floorplan.log $(RUN)/1_2_yosys.v flow/$(LEVEL)/floorplan.tcl flow/scripts/pins.tcl flow/scripts/port_nets.tcl $(LOAD) $(MACRO_LEFS) -- \
	  $(OPENROAD) flow/$(LEVEL)/floorplan.tcl
endif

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
	@$(STAGE) $(RUN)/5_2_stitch.stamp $(RUN)/logs/5_2_stitch.log $(RUN)/5_1_place.odb flow/scripts/stitch.tcl flow/scripts/clusters.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/stitch.tcl

# Spare cell groups, tied off, after stitching so that none joins a chain
spares: stitch
	@$(STAGE) $(RUN)/5_2_spares.stamp $(RUN)/logs/5_2_spares.log $(RUN)/5_2_stitch.odb flow/scripts/spares.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/spares.tcl
	@grep -h "^spares:" $(RUN)/logs/5_2_spares.log

repair: spares
	@$(STAGE) $(RUN)/5_3_repair.stamp $(RUN)/logs/5_3_repair.log $(RUN)/5_2_spares.odb flow/scripts/repair.tcl flow/scripts/port_nets.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/repair.tcl
	@cat $(RUN)/reports/5_3_repair.summary

place: repair
	@$(STAGE) $(RUN)/5_4_detail_place.stamp $(RUN)/logs/5_4_detail_place.log $(RUN)/5_3_repair.odb flow/scripts/detail_place.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/detail_place.tcl
	@cat $(RUN)/reports/5_4_detail_place.summary

# Clock tree, then setup and hold repair at the slow and fast corners
cts: place
	@$(STAGE) $(RUN)/6_1_cts.stamp $(RUN)/logs/6_1_cts.log $(RUN)/5_4_detail_place.odb flow/scripts/cts.tcl \
	  flow/scripts/clusters.tcl flow/scripts/partition_clock.tcl flow/scripts/clock_balance.tcl $(LOAD) $(PARTITION_LIBS) -- \
	  $(OPENROAD) flow/scripts/cts.tcl
	@cat $(RUN)/reports/6_1_cts.summary

# REPAIR_SESSIONS lists the sessions of a repair and the corners loaded in
# each, as SS,FF for both in one. With a generated clock, several corners in
# one session give its fast latency up to the clock gate from the slow
# corner, and hold repair then chases misses that are not there.
REPAIR_SESSIONS ?= SS,FF
cts_repair: cts
	@$(STAGE) $(RUN)/6_2_cts_repair.stamp $(RUN)/logs/6_2_cts_repair.log $(RUN)/6_1_cts.odb \
	  flow/scripts/cts_repair.tcl $(LOAD) -- \
	  sh -c 'from=6_1_cts; for corners in $(REPAIR_SESSIONS); do \
	    LIB_CORNERS="$$(echo $$corners | tr , " ")" REPAIR_FROM=$$from $(OPENROAD) flow/scripts/cts_repair.tcl || exit 1; \
	    from=6_2_cts_repair; done'
	@cat $(RUN)/reports/6_2_cts_repair.summary

# Routing: global route with repair and antennas, fill, detailed route, and
# an ECO round on the routed database
grt: cts_repair
	@LIB_CORNERS="SS FF" $(STAGE) $(RUN)/7_1_grt.stamp $(RUN)/logs/7_1_grt.log $(RUN)/6_2_cts_repair.odb \
	  flow/scripts/global_route.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/global_route.tcl
	@cat $(RUN)/reports/7_1_grt.summary

fill: grt
	@$(STAGE) $(RUN)/7_2_fill.stamp $(RUN)/logs/7_2_fill.log $(RUN)/7_1_grt.odb flow/scripts/fill.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/fill.tcl

# A top's detailed routing and its ECO stage, which routes the level again,
# take up to 23 GB each, so at the top they hold the memory lock
# (run_stage.sh) and the other top's waits. The tops' sign-off runs take
# about 7 GB and start once 12 GiB are available (signoff_all.sh).
MEMORY_LOCK := $(if $(filter imsic_top,$(LEVEL)),$(PROJECT_ROOT)/build/.memory.lock)
drt: fill
	@STAGE_LOCK=$(MEMORY_LOCK) $(STAGE) $(RUN)/7_3_drt.stamp $(RUN)/logs/7_3_drt.log $(RUN)/7_2_fill.odb flow/scripts/detail_route.tcl $(LOAD) -- \
	  $(OPENROAD) flow/scripts/detail_route.tcl
	@cat $(RUN)/reports/7_3_drt.summary

# At the top, repair rounds follow the swaps (eco_round.tcl), setup and
# slew at SS, then hold at FF, because the partition pins' hold is met
# before routing and missed after it, and two MSI-input paths are out of
# reach of swaps. The hold buffers of the FF round load nets that the SS
# round had sized, so a last SS round mends slew and capacitance after
# them. The first round balances the clock across the partition boundary
# at SS, TT and FF, from the arrivals that one session a corner writes
# first. The rounds route globally; the level is routed in detail once,
# after them (eco_route.tcl). A routing session that ends with code 3 had a
# pin without access point, and runs again with that pin's net routed from
# scratch. The partition has no round: its hold is repaired on global
# routes before detailed routing.
ECO_ROUND_CORNERS := $(if $(filter imsic_top,$(LEVEL)),SS FF SS)
ECO_ARRIVAL_CORNERS := $(if $(filter imsic_top,$(LEVEL)),TT FF)
eco: drt
	@STAGE_LOCK=$(MEMORY_LOCK) $(STAGE) $(RUN)/8_eco.stamp $(RUN)/logs/8_eco.log $(RUN)/7_3_drt.odb flow/scripts/eco.tcl flow/scripts/eco_round.tcl \
	  flow/scripts/eco_route.tcl flow/scripts/clock_balance.tcl $(LOAD) -- \
	  sh -c 'from=7_3_drt; for corners in $(REPAIR_SESSIONS); do \
	    export LIB_CORNERS="$$(echo $$corners | tr , " ")" ECO_FROM=$$from; \
	    $(OPENROAD) flow/scripts/eco.tcl || exit 1; \
	    ECO_PHASE=apply $(OPENROAD) flow/scripts/eco.tcl || exit 1; \
	    from=8_eco; done; \
	    unset LIB_CORNERS ECO_FROM; \
	    rm -f $(RUN)/8_eco_arrivals_*.tcl $(RUN)/8_eco_route.reroute; \
	    for corner in $(ECO_ARRIVAL_CORNERS); do \
	      ECO_PHASE=arrivals ECO_ROUND_CORNER=$$corner $(OPENROAD) flow/scripts/eco_round.tcl || exit 1; done; \
	    round=1; for corner in $(ECO_ROUND_CORNERS); do \
	      ECO_ROUND=$$round ECO_ROUND_CORNER=$$corner $(OPENROAD) flow/scripts/eco_round.tcl || exit 1; \
	      round=$$((round + 1)); done; \
	    [ -n "$(ECO_ROUND_CORNERS)" ] || exit 0; \
	    for attempt in 1 2 3; do \
	      LIB_CORNERS="SS FF" $(OPENROAD) flow/scripts/eco_route.tcl; status=$$?; \
	      [ $$status -eq 3 ] || break; done; \
	    exit $$status'
	@cat $(RUN)/reports/8_eco.summary

# Final database and DEF, parasitics, and the timing of both sign-off modes
# at every corner, a session each
final: eco
	@$(STAGE) $(RUN)/final.stamp $(RUN)/logs/final.log $(RUN)/8_eco.odb flow/scripts/final.tcl $(LOAD) -- \
	  sh -c '$(OPENROAD) flow/scripts/final.tcl || exit 1; \
	    for mode in func shift; do for corner in SS TT FF; do \
	      FINAL_PHASE=timing SDC_MODE=$$mode LIB_CORNER=$$corner $(OPENROAD) flow/scripts/final.tcl || exit 1; \
	    done; done; \
	    cat $(foreach mode,func shift,$(foreach corner,SS TT FF,$(RUN)/reports/final_$(mode)_$(corner).summary)) \
	      > $(RUN)/reports/final.summary'
	@cat $(RUN)/reports/final.summary

gds: final
	@$(STAGE) $(RUN)/gds.stamp $(RUN)/logs/gds.log $(RUN)/final.def flow/scripts/gds.sh $(GDS_INPUTS) -- \
	  flow/scripts/gds.sh

# Abstract and timing views of the routed partition, one corner a session
views: final
	@for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(STAGE) $(RUN)/views_$$corner.stamp $(RUN)/logs/views_$$corner.log \
	    $(RUN)/final.odb $(RUN)/final.spef flow/scripts/views.tcl flow/scripts/early_arcs.py $(LOAD) -- \
	    $(OPENROAD) flow/scripts/views.tcl || exit 1; \
	done

check: place
	@CHECK_ODB=$(RUN)/5_4_detail_place.odb openroad -python -exit scripts/check_floorplan.py

# The same check on any database of this level, named by CHECK_ODB
check_settings:
	@openroad -python -exit scripts/check_floorplan.py

# Figures of the final layout that signoff does not judge, with the top's
# clock figures from the flat timing run; nothing is built for them
figures:
	@openroad -python -exit scripts/figures.py

# Bump feed points of the top's grid, as the [power] sources of its
# sign-off configuration
bumps: pdn
	@$(OPENROAD) flow/scripts/bumps.tcl | sed -n '/^sources/,/^]/p'

# Pictures for runs/
image: place
	@IMAGE_FILE=runs/$(LEVEL)_$(REVISION)_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/image.tcl > $(RUN)/logs/image.log 2>&1

routed_image: final
	@IMAGE_FILE=runs/$(LEVEL)_$(REVISION)_routed.png IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/scripts/image.tcl > $(RUN)/logs/routed_image.log 2>&1

# The routed level with its macros outlined and its spare cells marked
spares_image: final
	@IMAGE_STAGE=final IMAGE_MARK=spares IMAGE_BOXES=$(RUN)/spares_image.boxes \
	  $(OPENROAD) flow/scripts/image.tcl > $(RUN)/logs/spares_image.log 2>&1
	@$${PYTHON_EXE:-python3} flow/scripts/spares_picture.py $(RUN)/spares_image.boxes runs/$(LEVEL)_$(REVISION)_spares.png

# Continuous integration: through global placement, scan stitching and the
# spare cells, then the flow's own checks
ci: spares
	$(OPENROAD) flow/scripts/ci_checks.tcl

endif

# Final revision's sources in build/moderation, from the frozen ones and eco/moderation
.PHONY: moderation
moderation:
	@scripts/moderation.sh

# Hand-off views of both levels and revisions in build/handoff, building
# first whatever a revision lacks
.PHONY: handoff
handoff:
	@for revision in base final; do \
	  $(MAKE) --no-print-directory REVISION=$$revision top-gds cluster-views || exit 1; \
	done
	@HANDOFF_REVISIONS="base final" scripts/handoff.sh
