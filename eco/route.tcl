# Detailed route of the revision's patched database, in a session of its own.
# The patch script (eco/mcs_spread.tcl) leaves the nets it changed or crossed without wires
# and with the incremental global route's guides. This script routes them, repairs antennas
# and writes the filled database that the flow's final report and GDS steps read.
# On a routed database the router can stop with DRT-1231 on a pin of an untouched net, which
# then lacks an access point. That net's wires are destroyed, the database is written again
# and the route goes on in a new session (eco/layout.mk), because a route run again in the
# same session after the error stayed at 225 violations in run 11.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MU_ROUTE_INPUT) 5_eco_patched.sdc
set block [ord::get_db_block]

# every net that the router must route has guides
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  utl::error FLW 978 "[llength $unguided] nets have neither wires nor guides, first [lindex $unguided 0]."
}

# the router's settings of the base flow's detailed route step
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1] $route_args]
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
proc route {} {
  global route_args log_file block
  if {![catch {detailed_route {*}$route_args} message]} {
    return [drt::detailed_route_num_drvs]
  }
  # the pins are read from this session's log, because the error itself carries no name
  set log [open $log_file]
  set text [read $log]
  close $log
  set blocked {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      lappend blocked [$iterm getNet]
    }
  }
  if {![llength $blocked]} {
    error $message
  }
  foreach net [lsort -unique $blocked] {
    utl::warn FLW 971 "Wires of [$net getName] destroyed after DRT-1231."
    odb::dbWire_destroy [$net getWire]
  }
  write_db $::env(RESULTS_DIR)/5_eco_retry.odb
  utl::info FLW 977 "DRT-1231: the route goes on in a new session from 5_eco_retry.odb."
  exit 0
}
set violations [route]
utl::info FLW 972 "Detailed route left $violations violations."

# antennas
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  set violations [route]
  utl::info FLW 973 "Antenna round $round: $violations router violations."
}
if {![design_is_routed]} {
  utl::error FLW 979 "The revision has unrouted nets."
}
global_connect
utl::info FLW 976 "Route of the revision ended with $violations violations."
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_patched.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/5_eco_patched.sdc $::env(RESULTS_DIR)/6_final.sdc
