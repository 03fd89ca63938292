source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MU_TIMING_ODB)

set ::clock_tree_built 1
read_sdc $::env(MU_TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# one corner a session (MU_TIMING_CORNER, with CORNERS set to it alone), so that no corner
# takes another's delays
set corner $::env(MU_TIMING_CORNER)
read_spef -corner $corner $::env(MU_TIMING_SPEF)

# worst slack at the corner
utl::info FLW 980 [format "%s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)." \
  $::env(MU_TIMING_MODE) $corner \
  [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
  [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
utl::info FLW 981 [format "%s, %s: %d setup and %d hold endpoints violated." $::env(MU_TIMING_MODE) \
  $corner [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
report_checks -path_delay min -scenes $corner -group_path_count 5 -format end

# every hold miss, by endpoint
report_checks -path_delay min -scenes $corner -slack_max 0 -group_path_count 100 -endpoint_path_count 1 -format end

# paths through the join and the new flops
foreach name {u_packer.mimo_accept u_packer.spread_accept u_packer.spread_reject} {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    report_checks -path_delay max -scenes $corner -through $net -fields {fanout cap slew}
  }
}
set new_flops [get_cells -quiet {u_cfg_regs.mcs_span* u_packer.span_q* u_packer.group_min_q*}]
if {[llength $new_flops]} {
  report_checks -path_delay max -scenes $corner -to $new_flops -group_path_count 12 -format end
  report_checks -path_delay min -scenes $corner -to $new_flops -group_path_count 12 -format end
  report_checks -path_delay min -scenes $corner -from $new_flops -group_path_count 12 -format end
}
