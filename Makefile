# mu_sched: RTL checks, bench, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

CONFIG := signoff/mu_sched.toml
RTL_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
CELL_MODELS := build/cells/asap7_seq_lvt.v

.PHONY: all lint sim sim-all bench mutants coverage early ci signoff clean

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
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage

include flow/flow.mk

early:
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb

ci: lint mutants flow-synth flow-floorplan flow-place check-floorplan check-floorplan-bad early

signoff:
	signoff run $(CONFIG)

clean:
	rm -rf build/*
