# MCS-spread revision by metal only: the lean patch bound to the base's spare cells
METAL_VARIANT = mcs_metal
METAL_RESULTS = $(ECO_WORK)/results/asap7/mu_sched/$(METAL_VARIANT)
METAL_LOGS = $(ECO_WORK)/logs/asap7/mu_sched/$(METAL_VARIANT)
METAL_BASE_RESULTS = $(dir $(ECO_BASE))
METAL_CONFIG := signoff/mu_sched_metal.toml
METAL_CORES ?= 4
# Spares that the binding leaves out, each because the scratch route could not reach one of its
# pins without a violation. On run 21's base the round start's join net, routed to
# spare_packer_oai21_21's A2, met a held M3 wire at (150.45, 107.45): 15 of the 16 violations
# left after 20 iterations lay there (run 22); without that spare the route ended clean but
# for one listed end-of-line keep-out. On run 24's base a held M2 wire passes over the output
# pins of spare_r4c4_xnor2_0, spare_cfg_nand2_0 and spare_cfg_nand2_1, and the route left a
# short or a spacing violation at each. On run 26's base held M2 wires pass over the output
# pins of spare_packer_nand2_13, spare_packer_nand2_9 and spare_cfg_buf_3 in the same way.
METAL_EXCLUDE ?= spare_packer_oai21_21 spare_r4c4_xnor2_0 spare_cfg_nand2_0 spare_cfg_nand2_1 \
  spare_packer_nand2_13 spare_packer_nand2_9 spare_cfg_buf_3
METAL_FLOW_MAKE = $(ECO_FLOW_MAKE) NUM_CORES=$(METAL_CORES) FLOW_VARIANT=$(METAL_VARIANT)

.PHONY: metal-lean metal-patch metal-route metal-layout metal-timing metal-views metal-own-checks metal-signoff

# the new logic alone, on the spare types
metal-lean: eco/mcs_spread_lean.sv eco/lean_synth.tcl eco/lean_cells.v
	mkdir -p $(METAL_RESULTS)
	rm -f $(METAL_RESULTS)/lean.v
	LEAN_RTL=eco/mcs_spread_lean.sv LEAN_CELLS=eco/lean_cells.v LEAN_NETLIST=$(METAL_RESULTS)/lean.v \
	  LEAN_STAT=$(METAL_RESULTS)/lean_cells.txt yosys -q -l $(METAL_RESULTS)/lean.log -c eco/lean_synth.tcl
	test -s $(METAL_RESULTS)/lean.v

# binding and rewiring on the base's final database; the changed nets lose their wires
metal-patch: metal-lean
	test -s $(ECO_BASE)
	rm -f $(METAL_RESULTS)/5_metal_* $(METAL_RESULTS)/6_* $(METAL_RESULTS)/spare_binding.txt
	$(METAL_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/metal.tcl RUN_LOG_NAME_STEM=5_metal \
	  MU_METAL_BASE=$(ECO_BASE) MU_METAL_NETLIST=$(METAL_RESULTS)/lean.v MU_METAL_EXCLUDE="$(METAL_EXCLUDE)"
	test -s $(METAL_RESULTS)/5_metal_patched.odb
	test -s $(METAL_RESULTS)/5_metal_nets.txt
	cp $(METAL_BASE_RESULTS)/scan_chains.txt $(METAL_RESULTS)/scan_chains.txt
	cp $(METAL_BASE_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_metal_patched.sdc

# setup and hold in each mode and corner, on the final report's parasitics
metal-timing:
	test -s $(METAL_RESULTS)/6_final.spef
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/timing.tcl \
	      RUN_LOG_NAME_STEM=metal_timing_$${mode}_$$corner CORNERS=$$corner MU_TIMING_CORNER=$$corner \
	      MU_TIMING_MODE=$$mode MU_TIMING_SDC=$(CURDIR)/constraints/mu_sched.$$mode.sdc \
	      MU_TIMING_ODB=$(METAL_RESULTS)/6_final.odb MU_TIMING_SPEF=$(METAL_RESULTS)/6_final.spef; \
	    grep -q 'FLW-0981' $(METAL_LOGS)/metal_timing_$${mode}_$$corner.log || exit 1; \
	  done; \
	done

# hand-off views, one session a corner, with the spare map and its binding
METAL_VIEWS = $(ECO_WORK)/views_metal
metal-views:
	test -s $(METAL_RESULTS)/6_final.odb
	mkdir -p $(METAL_VIEWS)
	for corner in slow typical fast; do \
	  $(METAL_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner MU_VIEW_CORNER=$$corner \
	    MU_VIEWS_DIR=$(METAL_VIEWS) || exit 1; \
	  test -s $(METAL_VIEWS)/mu_sched_$$corner.lib || exit 1; \
	done
	test -s $(METAL_VIEWS)/mu_sched.lef
	cp $(METAL_RESULTS)/6_final.gds $(METAL_VIEWS)/mu_sched.gds
	cp $(METAL_RESULTS)/6_final.v $(METAL_VIEWS)/mu_sched.v
	cp $(METAL_RESULTS)/6_final.spef $(METAL_VIEWS)/mu_sched.spef
	cp $(METAL_RESULTS)/scan_chains.txt $(METAL_VIEWS)/mu_sched.scan_chains.txt
	$(MAKE) --no-print-directory spare-map FLOW_RESULTS=$(METAL_RESULTS) SPARE_BINDING=$(METAL_RESULTS)/spare_binding.txt
	cp $(METAL_RESULTS)/spare_map.txt $(METAL_VIEWS)/mu_sched.spare_map.txt
	cp constraints/mu_sched.func.sdc constraints/mu_sched.shift.sdc $(METAL_VIEWS)/

# the project's own scripts on the revision's final database
METAL_OWN = $(MAKE) --no-print-directory FLOW_RESULTS=$(METAL_RESULTS) CHECKS_DIR=$(CURDIR)/build/checks_metal
metal-own-checks:
	test -s $(METAL_RESULTS)/6_final.odb
	$(METAL_OWN) check-reset-x CHECKS_RTL="$$($(ECO_REVISION_FILES))"
	$(METAL_OWN) check-scan SCAN_NETLIST=$(METAL_RESULTS)/6_final.v SCAN_ORDER=$(METAL_RESULTS)/scan_chains.txt
	$(METAL_OWN) check-slvt SLVT_INPUT=$(METAL_RESULTS)/6_final.odb
	$(METAL_OWN) check-floorplan CHECK_DB=$(METAL_RESULTS)/6_final.odb
	mkdir -p build/checks_metal
	$(METAL_OWN) check-loop LOOP_ODB=$(METAL_RESULTS)/6_final.odb LOOP_SPEF=$(METAL_RESULTS)/6_final.spef 2>&1 | \
	  tee build/checks_metal/check-loop.log | grep -v STA-1212; \
	  test $${PIPESTATUS[0]} -eq 0 || { grep -q "FAIL loop: worst slack" build/checks_metal/check-loop.log && \
	    grep -q "^check-loop-metal[[:space:]]" signoff/pending && echo "check-loop-metal: listed miss"; }
	$(METAL_OWN) check-opens OPENS_ODB=$(METAL_RESULTS)/6_final.odb OPENS_SPEF=$(METAL_RESULTS)/6_final.spef

# the revision from the base's final database and the reference netlist of eco-synth
.PHONY: metal-revision
metal-signoff: eco-synth
	$(MAKE) metal-revision

metal-revision:
	$(MAKE) metal-layout
	$(MAKE) metal-timing
	$(MAKE) metal-views
	$(MAKE) metal-own-checks
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/mu_sched_metal

# changed nets routed on M2 to M4 in a scratch session with every other net held, then spliced
# into the patched database, which the flow's final report and GDS steps finish
METAL_REPORTS = $(ECO_WORK)/reports/asap7/mu_sched/$(METAL_VARIANT)
METAL_ROUTE_ITERATIONS ?= 20
metal-route:
	test -s $(METAL_RESULTS)/5_metal_patched.odb
	rm -f $(METAL_RESULTS)/5_metal_routed.odb $(METAL_RESULTS)/6_*
	mkdir -p $(METAL_REPORTS)
	$(METAL_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/metal_route.tcl RUN_LOG_NAME_STEM=5_metal_route \
	  MU_METAL_THREADS=$(METAL_CORES) MU_METAL_WORK=$(METAL_RESULTS)/route MU_METAL_ROUTE_ITERATIONS=$(METAL_ROUTE_ITERATIONS) \
	  MU_METAL_INPUT=$(METAL_RESULTS)/5_metal_patched.odb MU_METAL_NETS=$(METAL_RESULTS)/5_metal_nets.txt \
	  MU_METAL_ROUTED=$(METAL_RESULTS)/5_metal_routed.odb MU_METAL_DRC_REPORT=$(METAL_REPORTS)/5_metal_route_drc.rpt
	test -s $(METAL_RESULTS)/5_metal_routed.odb
	$(METAL_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/metal_splice.tcl RUN_LOG_NAME_STEM=5_metal_splice \
	  MU_METAL_THREADS=$(METAL_CORES) MU_METAL_PATCHED=$(METAL_RESULTS)/5_metal_patched.odb \
	  MU_METAL_NETS=$(METAL_RESULTS)/5_metal_nets.txt MU_METAL_ROUTED=$(METAL_RESULTS)/5_metal_routed.odb \
	  MU_METAL_OUTPUT=$(METAL_RESULTS)/6_1_fill MU_METAL_REFERENCE=$(ECO_BASE)
	test -s $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_RESULTS)/5_metal_patched.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_RESULTS)/5_metal_patched.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW_MAKE) do-6_report do-gds
	test -s $(METAL_RESULTS)/6_final.odb
	test -s $(METAL_RESULTS)/6_final.v
	test -s $(METAL_RESULTS)/6_final.gds

metal-layout: metal-patch
	$(MAKE) metal-route

# layout picture of the revision: bound spares in red, free ones in gold, changed nets' wires
.PHONY: metal-picture
metal-picture:
	mkdir -p $(ECO_WORK)/metal_picture
	$(MAKE) --no-print-directory flow-picture FLOW_RESULTS=$(METAL_RESULTS) FLOW_WORK=$(ECO_WORK)/metal_picture \
	  PICTURE_STAGE=6_final PICTURE_BINDING=$(METAL_RESULTS)/spare_binding.txt PICTURE_NETS=$(METAL_RESULTS)/5_metal_nets.txt
