# OpenROAD-flow-scripts stages, each restarting from the database of the stage before
FLOW_NAME ?= flow
FLOW_CORES ?= 8
FLOW_WORK = $(CURDIR)/build/$(FLOW_NAME)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mu_sched/base
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# a stage whose inputs are unchanged in content keeps its results, whatever the dates
FLOW_STAGE = python3 scripts/stage_stamps.py check $(FLOW_WORK) && $(FLOW_MAKE) $(1) && \
  python3 scripts/stage_stamps.py record $(FLOW_WORK)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-route flow-final flow-views
.PHONY: flow-outline flow-picture check-floorplan check-floorplan-bad check-placed-bad

flow-synth:
	$(call FLOW_STAGE,synth)

flow-floorplan:
	$(call FLOW_STAGE,floorplan)

flow-place:
	$(call FLOW_STAGE,place)

flow-cts:
	$(call FLOW_STAGE,cts)

flow-route:
	$(call FLOW_STAGE,route)

flow-final:
	$(call FLOW_STAGE,finish)

# hand-off views, one session a corner for the timing views
FLOW_VIEWS = $(FLOW_WORK)/views
flow-views: flow-final
	mkdir -p $(FLOW_VIEWS)
	for corner in slow typical fast; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner MU_VIEW_CORNER=$$corner MU_VIEWS_DIR=$(FLOW_VIEWS) || exit 1; \
	  test -s $(FLOW_VIEWS)/mu_sched_$$corner.lib || exit 1; \
	done
	test -s $(FLOW_VIEWS)/mu_sched.lef
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/mu_sched.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_VIEWS)/mu_sched.v
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/mu_sched.spef
	cp $(FLOW_RESULTS)/scan_chains.txt $(FLOW_VIEWS)/mu_sched.scan_chains.txt
	$(MAKE) --no-print-directory spare-map
	cp $(FLOW_RESULTS)/spare_map.txt $(FLOW_VIEWS)/mu_sched.spare_map.txt
	cp constraints/mu_sched.func.sdc constraints/mu_sched.shift.sdc $(FLOW_VIEWS)/

# the outline that the current synthesis asks for
flow-outline:
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_splash -exit flow/outline.tcl

# layout picture of a stage's database, cells coloured by unit (PICTURE_STAGE=3_place by default);
# PICTURE_BINDING marks the spares that a metal-only change binds, PICTURE_NETS draws nets' wires
PICTURE_STAGE ?= 3_place
flow-picture:
	PICTURE_ODB=$(FLOW_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(FLOW_WORK)/$(PICTURE_STAGE).boxes \
	  PICTURE_BINDING=$(PICTURE_BINDING) PICTURE_NETS=$(PICTURE_NETS) openroad -no_splash -exit flow/picture.tcl
	PICTURE_BOXES=$(FLOW_WORK)/$(PICTURE_STAGE).boxes PICTURE_PNG=$(FLOW_WORK)/$(PICTURE_STAGE).png \
	  klayout -b -r flow/picture.py

# floorplan and scan targets on the placed database
check-floorplan:
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-bad:
	FLOW_RESULTS=$(FLOW_RESULTS) CHECK_CASE=tests/cases/floorplan_bad.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl


check-placed-bad:
	FLOW_RESULTS=$(FLOW_RESULTS) CHECK_CASE=tests/cases/placed_bad.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl