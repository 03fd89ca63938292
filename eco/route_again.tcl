# Detailed route of the revision's filled database again, in a session of its own: the test
# of whether the violations that the ECO's route left in its second run come from routing
# again in the same session after DRT-1231 (run 11).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MU_ROUTE_INPUT) 6_1_fill.sdc
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_again_drc.rpt -verbose 1]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args
utl::info FLW 976 "Route in a new session left [drt::detailed_route_num_drvs] violations."
write_db $::env(RESULTS_DIR)/6_1_fill_rerouted.odb
