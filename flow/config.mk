FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = mu_sched
export DESIGN_NICKNAME = mu_sched
export PLATFORM = asap7

# design
MU_RTL_FILES = $(shell python3 -c 'import json;print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
MU_VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(MU_RTL_FILES))
export VERILOG_FILES = $(MU_VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/mu_sched.func.sdc
export MU_FUNC_SDC_FILE = $(SDC_FILE)
export MU_SDC_FILE = $(FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
MU_MACROS = fakeram_256x128 fakeregfile_128x64 fakeram7_64x256 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
# The core holds the synthesized instances (17,606 um2 with the macros, LIST_DEPTH 40) at 52%
# and 1.3:1, on whole rows and sites (make flow-outline).
export DIE_AREA = 0 0 214.272 165.780
export CORE_AREA = 2.160 2.160 212.112 163.620
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/join_keep.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MU_SYNC_FLOPS = u_core_reset.* u_host_cdc.u_*_sync.* u_host_cdc.u_core_reset_ahb.* u_host_cdc.*stage[34]_q*
export MU_JOIN_NETS = u_packer.mimo_accept u_packer.start u_cfg_regs.threshold_load u_cfg_regs.pack_cfg_selected
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_post.tcl

# clock tree
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# A clean rebuild with a margin of 5 ps left one scan path 0.65 ps short of hold at the fast
# corner after detailed routing (run 20).
export HOLD_SLACK_MARGIN = 10
# Routed parasitics exceed the flow's estimate on long nets: run 07 left ten data pins up to
# 4 ps over the 320 ps slew limit at a margin of 10%, and run 15 a 99-load net 12 ps over.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 20

# routing and reports
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export SKIP_REPORT_METRICS = 1
