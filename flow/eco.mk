# timing ECO on a routed database, written beside it as 6_eco.*
ECO_INPUT ?= $(FLOW_RESULTS)/6_final.odb
ECO_SPEF ?= $(basename $(ECO_INPUT)).spef
ECO_OUTPUT ?= $(FLOW_RESULTS)/6_eco
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 3
ECO_CORES ?= 4
ECO_MAKE = $(FLOW_MAKE) NUM_CORES=$(ECO_CORES)

.PHONY: flow-eco
flow-eco:
	test -s $(ECO_INPUT)
	test -s $(ECO_SPEF)
	rm -f $(addprefix $(ECO_OUTPUT),.odb .sdc .def .v .spef .gds)
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing \
	  MU_ECO_INPUT=$(ECO_INPUT) MU_ECO_SPEF=$(ECO_SPEF) MU_ECO_OUTPUT=$(ECO_OUTPUT) \
	  MU_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) MU_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -s $(ECO_OUTPUT).odb
	test -s $(ECO_OUTPUT).spef

# The stock GDS step streams 6_final.def only, so its KLayout script is called here on the
# ECO's DEF, which stays in the results folder because the layer file finds its LEFs from there.
	$(ECO_MAKE) do-klayout_tech do-klayout
	GDS_ALLOW_EMPTY="$$($(ECO_MAKE) print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')" \
	  klayout -zz -rd design_name=mu_sched \
	  -rd in_def=$(ECO_OUTPUT).def \
	  -rd in_files="$$($(ECO_MAKE) print-GDS_FILES | sed -n 's/^GDS_FILES: //p')" \
	  -rd seal_file="" -rd out_file=$(ECO_OUTPUT).gds \
	  -rd tech_file=$(FLOW_WORK)/objects/asap7/mu_sched/base/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py
	test -s $(ECO_OUTPUT).gds
