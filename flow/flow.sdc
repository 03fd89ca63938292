# Functional constraints with scan_en left free, so that the stitched shift paths get their hold
# repair in the flow. Sign-off holds scan_en by case analysis in each mode.
source $::env(MU_FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]

# scan_en
# Each clock's registers see it against their own clock. Its setup gets a few cycles, which
# stays within the budget that the shift mode gives it, so that its tree is not built for the
# functional period.
set_input_delay {*}$core_outside -max 500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ahb_outside -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}$ahb_outside -min 0 -add_delay [get_ports scan_en]

# the tester gives both clocks one shift period, so scan_en never crosses between them
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_ahb]
set_false_path -from [get_clocks clk_ahb] -through [get_ports scan_en] -to [get_clocks clk_core]

# 4 core periods and 2 fabric periods, both under the shift mode's 6 ns
set_multicycle_path 4 -setup -from [get_ports scan_en] -to [get_clocks clk_core]
set_multicycle_path 3 -hold -from [get_ports scan_en] -to [get_clocks clk_core]
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks clk_ahb]
set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_clocks clk_ahb]

# scan inputs
# Sign-off hangs the port budgets on a register near the mean clock arrival of its own choosing,
# which in runs 07 and 08 was up to 40 ps earlier than the one the flow found. A scan input meets
# its chain's first flop through one buffer, so the flow gives it 50 ps less hold time than the
# constraints do, and its hold repair adds the delay that covers the difference.
set_input_delay {*}$core_outside -min -50 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$ahb_outside -min -50 [get_ports {scan_in[8]}]

# fanout
# The repair works at the slow corner, and the fast corner's slew on a 96-load net from a
# BUFx10 reached 330.6 ps against the 320 ps limit while the slow corner's passed (run 20), so
# the flow splits nets of more than 64 loads.
set_max_fanout 64 [current_design]
