# MCS-spread revision: reference netlist and layout patch on the base's routed database
ECO_WORK = $(CURDIR)/build/eco
ECO_BASE ?= $(CURDIR)/build/flow/results/asap7/mu_sched/base/6_final.odb
# threads: ECO_CORES, set in flow/eco.mk (4)
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# reference netlist
# The base's synthesis settings with only the Verilog files replaced by those of the
# revision's design file.
ECO_REVISION_FILES = python3 -c 'import json, os; print(" ".join(os.path.abspath(name) for name in json.load(open("$(ECO_WORK)/design.json"))["files"]))'
ECO_SYNTH_RESULTS = $(ECO_WORK)/results/asap7/mu_sched/synth
ECO_NETLIST = $(ECO_SYNTH_RESULTS)/1_2_yosys.v

.PHONY: eco-synth eco-layout eco-timing
eco-synth: eco-src
	rm -f $(ECO_NETLIST)
	$(ECO_FLOW_MAKE) FLOW_VARIANT=synth MU_VERILOG_FILES="$$($(ECO_REVISION_FILES))" \
	  do-yosys-canonicalize do-yosys
	test -s $(ECO_NETLIST)

# layout patch
# The patch script writes the patched database with the changed nets unrouted; the route
# script routes it in a session of its own and writes the filled database, from which the
# flow's final report and GDS steps make the final views. After DRT-1231 the route goes on
# in a new session, at most four times.
ECO_VARIANT = mcs_spread
ECO_RESULTS = $(ECO_WORK)/results/asap7/mu_sched/$(ECO_VARIANT)
ECO_LOGS = $(ECO_WORK)/logs/asap7/mu_sched/$(ECO_VARIANT)

.PHONY: eco-place eco-route
eco-layout: eco-place
	$(MAKE) eco-route

eco-place:
	test -s $(ECO_BASE)
	test -s $(ECO_NETLIST)
	rm -f $(ECO_RESULTS)/5_eco_* $(ECO_RESULTS)/6_* $(ECO_RESULTS)/scan_chains.txt
	$(ECO_FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/mcs_spread.tcl \
	  RUN_LOG_NAME_STEM=5_eco MU_ECO_BASE=$(ECO_BASE) MU_ECO_NETLIST=$(ECO_NETLIST)
	test -s $(ECO_RESULTS)/5_eco_patched.odb
	test -s $(ECO_RESULTS)/scan_chains.txt

eco-route:
	test -s $(ECO_RESULTS)/5_eco_patched.odb
	rm -f $(ECO_RESULTS)/5_eco_retry.odb $(ECO_RESULTS)/6_*
	input=5_eco_patched.odb; \
	for session in 1 2 3 4; do \
	  $(ECO_FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/route.tcl \
	    RUN_LOG_NAME_STEM=5_eco_route_$$session MU_ROUTE_INPUT=$$input || exit 1; \
	  if grep -q 'FLW-0976' $(ECO_LOGS)/5_eco_route_$$session.log; then break; fi; \
	  grep -q 'FLW-0977' $(ECO_LOGS)/5_eco_route_$$session.log || exit 1; \
	  input=5_eco_retry.odb; \
	done
	test -s $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	test -s $(ECO_RESULTS)/6_final.odb
	test -s $(ECO_RESULTS)/6_final.v
	test -s $(ECO_RESULTS)/6_final.gds

# setup and hold of the revision in each mode and corner, on the final report's parasitics

eco-timing:
	test -s $(ECO_RESULTS)/6_final.spef
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(ECO_FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/timing.tcl \
	      RUN_LOG_NAME_STEM=eco_timing_$${mode}_$$corner CORNERS=$$corner MU_TIMING_CORNER=$$corner \
	      MU_TIMING_MODE=$$mode MU_TIMING_SDC=$(CURDIR)/constraints/mu_sched.$$mode.sdc \
	      MU_TIMING_ODB=$(ECO_RESULTS)/6_final.odb MU_TIMING_SPEF=$(ECO_RESULTS)/6_final.spef; \
	    grep -q 'FLW-0981' $(ECO_LOGS)/eco_timing_$${mode}_$$corner.log || exit 1; \
	  done; \
	done

# hand-off views of the revision, one session a corner as for the base
ECO_VIEWS = $(ECO_WORK)/views
.PHONY: eco-views eco-signoff
eco-views:
	test -s $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_VIEWS)
	for corner in slow typical fast; do \
	  $(ECO_FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner MU_VIEW_CORNER=$$corner \
	    MU_VIEWS_DIR=$(ECO_VIEWS) || exit 1; \
	  test -s $(ECO_VIEWS)/mu_sched_$$corner.lib || exit 1; \
	done
	test -s $(ECO_VIEWS)/mu_sched.lef
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/mu_sched.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/mu_sched.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/mu_sched.spef
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_VIEWS)/mu_sched.scan_chains.txt
	cp constraints/mu_sched.func.sdc constraints/mu_sched.shift.sdc $(ECO_VIEWS)/

# the project's own scripts on the revision's final database, as on the base's
# The join-net check is the base's alone: it keeps the nets at which the revision joins.
ECO_OWN = $(MAKE) --no-print-directory FLOW_RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(CURDIR)/build/checks_eco
.PHONY: eco-own-checks
eco-own-checks:
	test -s $(ECO_RESULTS)/6_final.odb
	$(ECO_OWN) check-reset-x CHECKS_RTL="$$($(ECO_REVISION_FILES))"
	$(ECO_OWN) check-scan SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_ORDER=$(ECO_RESULTS)/scan_chains.txt
	$(ECO_OWN) check-slvt SLVT_INPUT=$(ECO_RESULTS)/6_final.odb
	$(ECO_OWN) check-floorplan CHECK_DB=$(ECO_RESULTS)/6_final.odb
	mkdir -p build/checks_eco
	$(ECO_OWN) check-loop LOOP_ODB=$(ECO_RESULTS)/6_final.odb LOOP_SPEF=$(ECO_RESULTS)/6_final.spef 2>&1 | \
	  tee build/checks_eco/check-loop.log | grep -v STA-1212; \
	  test $${PIPESTATUS[0]} -eq 0 || { grep -q "FAIL loop: worst slack" build/checks_eco/check-loop.log && \
	    grep -q "^check-loop-eco[[:space:]]" signoff/pending && echo "check-loop-eco: listed miss"; }
	$(ECO_OWN) check-opens OPENS_ODB=$(ECO_RESULTS)/6_final.odb OPENS_SPEF=$(ECO_RESULTS)/6_final.spef

# the revision from the base's final database: reference synthesis, layout patch, timing
# report, views and the whole sign-off run of the revision
.PHONY: eco-revision
eco-signoff: eco-synth
	$(MAKE) eco-revision

eco-revision:
	$(MAKE) eco-layout
	$(MAKE) eco-timing
	$(MAKE) eco-views
	$(MAKE) eco-own-checks
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/mu_sched_eco
