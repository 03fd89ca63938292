# Functional constraints with scan_en left free, so that the stitched shift paths get their hold
# repair in the flow. Sign-off holds scan_en by case analysis in each mode.
source $::env(MU_FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 500 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
