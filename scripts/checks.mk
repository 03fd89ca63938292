# A target ending in -bad runs a check on its broken case in tests/cases and must fail.

CHECKS_DIR := build/checks
CHECKS_RTL = $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FLOW_RESULTS ?= build/flow/results/asap7/mu_sched/base

.PHONY: checks check-reset-x check-reset-x-bad check-slvt check-slvt-bad
.PHONY: check-scan check-scan-case check-scan-bad check-scan-bad-order check-chains-bad

checks: check-reset-x check-slvt check-scan

# cell models
# The kit ships RVT models only, so the LVT and SLVT names are made at run time.
CHECKS_SEQ := $(CHECKS_DIR)/cells/asap7_seq_lvt.v
CHECKS_GATES := $(CHECKS_DIR)/cells/asap7_gates.v

$(CHECKS_SEQ): $(CHECKS_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed 's/_R\b/_L/g' $< > $@

# Flop and latch outputs get 1 ns, so that a clock tree of zero-delay buffers can't race the shift path.
$(CHECKS_GATES): $(addprefix $(CHECKS_KIT)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v) $(CHECKS_KIT)/empty.v
	mkdir -p $(dir $@)
	for vt in R L SL; do \
	  sed -e "s/_R\b/_$$vt/g" -e 's/^\(\s*buf\) (\(QN\?\),/\1 #1 (\2,/' $^; \
	done > $@

# Icarus repeats one warning for every kit cell with an edge-sensitive path, so only other lines are shown.
CHECKS_SHOW_LOG = grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' $(1) | head -40

# four-state reset
define reset_x
	mkdir -p $(2)
	iverilog -g2012 -s reset_x_tb -o $(2)/sim.vvp scripts/reset_x_tb.sv $(1) macros/*.v $(CHECKS_SEQ) \
	  > $(2)/compile.log 2>&1 || { $(call CHECKS_SHOW_LOG,$(2)/compile.log); exit 1; }
	vvp -n $(2)/sim.vvp | tee $(2)/sim.log
	grep -q '^RESET X PASS' $(2)/sim.log
endef

check-reset-x: $(CHECKS_SEQ)
	$(call reset_x,$(CHECKS_RTL),$(CHECKS_DIR)/reset_x)

check-reset-x-bad: $(CHECKS_SEQ)
	rm -rf $(CHECKS_DIR)/reset_x_bad
	mkdir -p $(CHECKS_DIR)/reset_x_bad
	cp -r rtl $(CHECKS_DIR)/reset_x_bad/
	patch -p1 -d $(CHECKS_DIR)/reset_x_bad < tests/cases/reset_x_bad.patch
	$(call reset_x,$(addprefix $(CHECKS_DIR)/reset_x_bad/,$(CHECKS_RTL)),$(CHECKS_DIR)/reset_x_bad)

# SLVT share
SLVT_INPUT ?= $(FLOW_RESULTS)/6_final.odb

check-slvt:
	CHECK_INPUT=$(SLVT_INPUT) openroad -no_splash -exit scripts/check_slvt.tcl

check-slvt-bad:
	CHECK_INPUT=tests/cases/slvt_bad.v openroad -no_splash -exit scripts/check_slvt.tcl

# scan shift
# The netlist is the latest stage's, and the order file lists each chain from scan_in to scan_out.
SCAN_NETLIST ?= $(lastword $(shell ls -v $(FLOW_RESULTS)/*.v 2>/dev/null))
SCAN_ORDER ?= $(FLOW_RESULTS)/scan_chains.txt

define scan_shift
	rm -rf $(3)
	mkdir -p $(3)
	test -f "$(1)" || { echo "FAIL scan: no netlist '$(1)'"; exit 1; }
	tclsh scripts/scan_stages.tcl $(2) $(3)/scan_stages.svh
	iverilog -g2012 -s scan_shift_tb -I $(3) -o $(3)/sim.vvp scripts/scan_shift_tb.sv $(1) macros/*.v $(CHECKS_GATES) \
	  > $(3)/compile.log 2>&1 || { $(call CHECKS_SHOW_LOG,$(3)/compile.log); exit 1; }
	vvp -n $(3)/sim.vvp | tee $(3)/sim.log
	grep -q '^SCAN PASS' $(3)/sim.log
endef

check-scan: $(CHECKS_GATES)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_ORDER),$(CHECKS_DIR)/scan)

check-scan-case: $(CHECKS_GATES)
	$(call scan_shift,tests/cases/scan_good.v,tests/cases/scan_good.chains,$(CHECKS_DIR)/scan_case)

check-scan-bad: $(CHECKS_GATES)
	mkdir -p $(CHECKS_DIR)/scan_cut_case
	cp tests/cases/scan_good.v $(CHECKS_DIR)/scan_cut_case/scan_cut.v
	patch -d $(CHECKS_DIR)/scan_cut_case scan_cut.v < tests/cases/scan_cut.patch
	$(call scan_shift,$(CHECKS_DIR)/scan_cut_case/scan_cut.v,tests/cases/scan_good.chains,$(CHECKS_DIR)/scan_cut)

check-scan-bad-order: $(CHECKS_GATES)
	mkdir -p $(CHECKS_DIR)/scan_swap_case
	cp tests/cases/scan_good.v $(CHECKS_DIR)/scan_swap_case/scan_swap.v
	patch -d $(CHECKS_DIR)/scan_swap_case scan_swap.v < tests/cases/scan_swap.patch
	$(call scan_shift,$(CHECKS_DIR)/scan_swap_case/scan_swap.v,tests/cases/scan_good.chains,$(CHECKS_DIR)/scan_swap)

# join nets of the MCS-spread change, in the synthesized netlist and the final database
.PHONY: check-join check-join-bad
JOIN_INPUTS ?= $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_final.odb

check-join:
	for input in $(JOIN_INPUTS); do \
	  JOIN_INPUT=$$input openroad -no_splash -exit scripts/check_join_nets.tcl || exit 1; \
	done

check-join-bad:
	JOIN_INPUT=$(FLOW_RESULTS)/1_2_yosys.v CHECK_CASE=tests/cases/join_nets_bad.tcl \
	  openroad -no_splash -exit scripts/check_join_nets.tcl

# chain balance, on the placed database with chains 0 to 7 moved 17 flops apart
check-chains-bad:
	FLOW_RESULTS=$(FLOW_RESULTS) CHECK_CASE=tests/cases/chains_bad.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# packing-loop slack at the slow corner, on the routed database with its extracted parasitics
# The Liberty files are the flow's own list for the slow corner, macros included.
LOOP_ODB ?= $(FLOW_RESULTS)/6_final.odb
LOOP_SPEF ?= $(FLOW_RESULTS)/6_final.spef
LOOP_SDC ?= constraints/mu_sched.func.sdc
LOOP_RUN = libs="$$($(FLOW_MAKE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
  test -n "$$libs" || { echo "FAIL loop: the flow gives no SLOW_LIB_FILES"; exit 1; }; \
  LOOP_ODB=$(LOOP_ODB) LOOP_SPEF=$(LOOP_SPEF) LOOP_LIBS="$$libs" LOOP_SDC="$(LOOP_SDC)" $(1) \
  openroad -no_splash -threads 4 -exit scripts/check_loop.tcl

.PHONY: check-loop check-loop-bad check-loop-bad-names

check-loop:
	$(call LOOP_RUN)

check-loop-bad:
	$(call LOOP_RUN,LOOP_EXTRA_SDC=tests/cases/loop_tight_clock.sdc)

check-loop-bad-names:
	$(call LOOP_RUN,LOOP_CASE=tests/cases/loop_renamed.tcl)

# open pins, by the extracted parasitics of the routed database; the bad input adds a load
# that no wire reaches
OPENS_ODB ?= $(FLOW_RESULTS)/6_final.odb
OPENS_SPEF ?= $(FLOW_RESULTS)/6_final.spef
OPENS_RUN = libs="$$($(FLOW_MAKE) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
  test -n "$$libs" || { echo "FAIL opens: the flow gives no SLOW_LIB_FILES"; exit 1; }; \
  OPENS_ODB=$(OPENS_ODB) OPENS_SPEF=$(OPENS_SPEF) OPENS_LIBS="$$libs" $(1) \
  openroad -no_splash -threads 4 -exit scripts/check_opens.tcl

.PHONY: check-opens check-opens-bad
check-opens:
	$(call OPENS_RUN)

check-opens-bad:
	$(call OPENS_RUN,CHECK_CASE=tests/cases/opens_extra_load.tcl)
