# MCS-spread revision: patched copy of the sources, its bench runs and its function sign-off
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCH := eco/mcs_spread.patch
ECO_COPIED := rtl model tb macros doc flow constraints
ECO_CONFIG := signoff/mu_sched_eco.toml
ECO_SIM_DIR := $(CURDIR)/$(ECO_DIR)/sim
ECO_THREADS ?= 4

.PHONY: eco-src eco-sim eco-sim-all eco-function

eco-src: $(ECO_DESIGN)

# The copy is remade whole, so that a hunk that no longer applies is never hidden by an
# earlier copy. Fuzz is refused: a hunk must match its context exactly.
$(ECO_DESIGN): $(ECO_PATCH) eco/revision_design.py design.json $(shell find $(ECO_COPIED) -type f)
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) design.json $(ECO_SRC)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- -d $(ECO_SRC) < $(ECO_PATCH)
	python3 eco/revision_design.py $(ECO_SRC) $@

# a hunk whose first context line has changed in the base applies with fuzz only, so it must fail
.PHONY: eco-src-bad
eco-src-bad:
	$(MAKE) --no-print-directory eco-src ECO_PATCH=tests/cases/mcs_spread_stale.patch ECO_DIR=build/checks/eco_src_bad

# one run of the bench on the patched copy, built from its own design.json and sim.mk
ECO_TEST = $(or $(TEST),mcs_spread)

eco-sim: $(ECO_DESIGN)
	$(MAKE) -C $(ECO_SRC) -f tb/sim.mk sim TEST=$(ECO_TEST) BUILD_DIR=$(ECO_SIM_DIR) THREADS=$(ECO_THREADS)
	grep -qx 'BENCH PASS' $(ECO_SIM_DIR)/$(ECO_TEST).log
	! grep -q 'BENCH FAIL' $(ECO_SIM_DIR)/$(ECO_TEST).log

eco-sim-all: $(ECO_DESIGN)
	$(MAKE) -C $(ECO_SRC) -f tb/sim.mk all BUILD_DIR=$(ECO_SIM_DIR) THREADS=$(ECO_THREADS)

eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(ECO_THREADS) --out build/signoff/eco_function

# the patch written again from an edited copy of build/eco/src: make eco-patch ECO_EDIT=DIR
ECO_PATCHED := rtl/cfg_regs.sv rtl/mu_sched.sv rtl/packer.sv model/mu_sched_model.sv tb/mu_sched_tb.sv tb/sim.mk design.json

.PHONY: eco-patch
eco-patch:
	test -d "$(ECO_EDIT)"
	for file in $(ECO_PATCHED); do \
	  diff -u --label a/$$file --label b/$$file $$file $(ECO_EDIT)/$$file; \
	  test $$? -le 1 || exit 1; \
	done > $(ECO_PATCH).new
	mv $(ECO_PATCH).new $(ECO_PATCH)
