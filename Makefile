# mu_sched: RTL checks, bench, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

CONFIG := signoff/mu_sched.toml
RTL_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
CELL_MODELS := build/cells/asap7_seq_lvt.v

.PHONY: all lint docs sim sim-all bench mutants function coverage early ci signoff signoff-base own-checks clean

SIGNOFF_CORES ?= 8

all: signoff

# the kit ships RVT cell models only, so the LVT names are made at run time outside the tree
$(CELL_MODELS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed 's/_R\b/_L/g' $< > $@

lint: $(CELL_MODELS)
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module mu_sched flow/lint.vlt $(RTL_FILES) macros/*.v $(CELL_MODELS)

sim:
	$(MAKE) -f tb/sim.mk sim TEST=$(TEST)

sim-all:
	$(MAKE) -f tb/sim.mk all

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

# the function group as CI runs it since RTL freeze
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

# every document parses without a warning
docs:
	for file in README.md doc/*.rst runs/*.rst; do \
	  case $$file in *.rst) python3 -m docutils --halt=warning $$file > /dev/null || exit 1;; esac; \
	done

include flow/flow.mk
include flow/eco.mk
include eco/function.mk
include eco/layout.mk
include eco/metal.mk
include scripts/checks.mk
include scripts/spares.mk

# the metal-only revision's rule-report filters on the reports in tests/cases/, good and bad
.PHONY: test-drc-filter
test-drc-filter:
	openroad -no_init -no_splash -exit scripts/test_drc_filter.tcl

# the stage records on a small tree of their own, with an edit during a run
.PHONY: test-stage-stamps
test-stage-stamps:
	python3 scripts/test_stage_stamps.py

# a bad input must fail its check with the check's own message
expect_failure = mkdir -p build/checks && ! $(MAKE) --no-print-directory $(1) > build/checks/$(1).log 2>&1 && grep -q "$(2)" build/checks/$(1).log && echo "$(1): failed as expected"

# bad inputs that need no routed database, as CI runs them
.PHONY: own-checks-bad own-checks-bad-placed
own-checks-bad-placed:
	@$(call expect_failure,check-reset-x-bad,RESET X FAIL)
	@$(call expect_failure,check-slvt-bad,FAIL slvt)
	@$(call expect_failure,check-scan-bad,SCAN FAIL)
	@$(call expect_failure,check-scan-bad-order,SCAN FAIL)
	@$(call expect_failure,check-floorplan-bad,FAIL)
	@$(call expect_failure,check-placed-bad,FAIL supplies)
	@$(call expect_failure,check-placed-bad,overlaps)
	@$(call expect_failure,check-join-bad,JOIN NETS FAIL)
	@$(call expect_failure,check-chains-bad,FAIL scan chains: chains 0 to 7 .* 1[78] apart)
	@$(call expect_failure,eco-src-bad,FAILED)
	@$(call expect_failure,check-spares-bad,FAIL distance)
	@$(call expect_failure,check-spares-bad-wiring,FAIL connections)

own-checks-bad: own-checks-bad-placed
	@$(call expect_failure,check-loop-bad,FAIL loop: worst slack)
	@$(call expect_failure,check-loop-bad-names,FAIL loop: user count: no register named)
	@$(call expect_failure,check-spares-bad-arrival,FAIL clock arrival: spare_packer_flop_0 is)
	@$(call expect_failure,check-opens-bad,FAIL opens: 1 drivers .* whose wiring misses a load (opens_case_buffer/A))

# A check that measures a miss listed in signoff/pending under its target's name lets the rest go on.
# One that can't run still stops here.
listed_miss = mkdir -p build/checks && $(MAKE) --no-print-directory $(1) 2>&1 | tee build/checks/$(1).log | grep -v STA-1212; \
  test $${PIPESTATUS[0]} -eq 0 || { grep -q "$(2)" build/checks/$(1).log && \
    grep -q "^$(1)[[:space:]]" signoff/pending && echo "$(1): listed miss"; }

early:
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

ci: lint docs test-drc-filter test-stage-stamps function check-reset-x check-scan-case flow-synth flow-floorplan flow-place check-floorplan early own-checks-bad-placed
	$(MAKE) check-slvt SLVT_INPUT=$(FLOW_RESULTS)/3_place.odb

# the project's own scripts on the final database, and their bad inputs
own-checks: flow-final
	$(MAKE) check-reset-x
	$(MAKE) check-scan SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) check-slvt SLVT_INPUT=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan CHECK_DB=$(FLOW_RESULTS)/6_final.odb
	$(MAKE) check-join
	$(MAKE) check-spares
	$(MAKE) check-opens
	@$(call listed_miss,check-loop,FAIL loop: worst slack)
	$(MAKE) own-checks-bad

# everything from a clean checkout: the base's flow to GDS, its hand-off views, the own scripts and
# its whole sign-off run, then the two MCS-spread revisions on the base's final database, side
# by side with the threads split. The two run as plain processes, because a job server would
# let the flow's own make run its final steps out of order.
signoff: signoff-base
	$(MAKE) eco-synth
	$(MAKE) eco-revision ECO_CORES=4 SIGNOFF_CORES=4 > build/eco-revision.log 2>&1 & eco=$$!; \
	  $(MAKE) metal-revision METAL_CORES=4 SIGNOFF_CORES=4 > build/metal-revision.log 2>&1; metal=$$?; \
	  wait $$eco; eco=$$?; \
	  tail -n 5 build/eco-revision.log build/metal-revision.log; \
	  test $$eco -eq 0 && test $$metal -eq 0

# the base revision alone
signoff-base: flow-final flow-views own-checks
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/mu_sched

clean:
	rm -rf build/*
