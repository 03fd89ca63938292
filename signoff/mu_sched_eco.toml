[vars]
base = "build/flow/results/asap7/mu_sched/base"
revision = "build/eco/results/asap7/mu_sched"

[files]
synth = "$revision/synth/1_2_yosys.v"
odb = "$revision/mcs_spread/6_final.odb"
gds = "$revision/mcs_spread/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_cfg_regs.mcs_span*", "u_packer.span_q*", "u_packer.group_min_q*"]
reason = "the twelve flops of the change are new sinks on existing clock leaves; no clock-tree cell is added, moved or resized"

[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 400
