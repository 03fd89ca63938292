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
