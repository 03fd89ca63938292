# spare cells: inventory, reach and connections, and on a routed database the packer's spare flops'
# clock arrival at the slow corner, with the database's own parasitics and constraints
FLOW_RESULTS ?= build/flow/results/asap7/mu_sched/base
SPARES_DB ?= $(FLOW_RESULTS)/6_final.odb
SPARES_SPEF ?= $(basename $(SPARES_DB)).spef
SPARES_SDC ?= $(basename $(SPARES_DB)).sdc
SPARES_BAD_DB ?= $(FLOW_RESULTS)/3_place.odb
SPARES_RUN = libs="$$($(FLOW_MAKE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
  test -n "$$libs" || { echo "FAIL clock arrival: the flow gives no SLOW_LIB_FILES"; exit 1; }; \
  CHECK_DB=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(3) CHECK_LIBS="$$libs" $(4) \
  openroad -no_splash -threads 4 -exit scripts/check_spares.tcl

.PHONY: check-spares check-spares-bad check-spares-bad-wiring check-spares-bad-arrival spare-map

check-spares:
	$(call SPARES_RUN,$(SPARES_DB),$(SPARES_SPEF),$(SPARES_SDC))

# the packer's cluster and the general clusters around it removed
check-spares-bad:
	$(call SPARES_RUN,$(SPARES_BAD_DB),$(basename $(SPARES_BAD_DB)).spef,$(basename $(SPARES_BAD_DB)).sdc,CHECK_CASE=tests/cases/spares_bad.tcl)

# the cfg cluster's cells rewired
check-spares-bad-wiring:
	$(call SPARES_RUN,$(SPARES_BAD_DB),$(basename $(SPARES_BAD_DB)).spef,$(basename $(SPARES_BAD_DB)).sdc,CHECK_CASE=tests/cases/spares_bad_wiring.tcl)

# the leaf buffer of two packer spare flops ten times slower, on the routed database
check-spares-bad-arrival:
	$(call SPARES_RUN,$(SPARES_DB),$(SPARES_SPEF),$(SPARES_SDC),CHECK_TIMING_CASE=tests/cases/spares_bad_arrival.tcl)

# map of every spare, with the roles of a binding file (SPARE_BINDING) where one is given
spare-map:
	SPARE_MAP_DB=$(SPARES_DB) SPARE_CHAINS=$(FLOW_RESULTS)/scan_chains.txt SPARE_MAP=$(FLOW_RESULTS)/spare_map.txt \
	  SPARE_BINDING="$(SPARE_BINDING)" openroad -no_splash -exit scripts/spare_map.tcl
