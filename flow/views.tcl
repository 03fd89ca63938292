# One corner a session, so that each timing view has only its own corner's delays.
set corner $::env(MU_VIEW_CORNER)
set views $::env(MU_VIEWS_DIR)
file mkdir $views

source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# functional constraints without the input driver
# write_timing_model counts the driving cell into every arc from a port, which would hide
# that much hold at the top.
set source [open $::env(MU_FUNC_SDC_FILE)]
set text [read $source]
close $source
set view_sdc $views/mu_sched.views.sdc
set target [open $view_sdc w]
puts $target [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name mu_sched_$corner -cell_name mu_sched $views/mu_sched_$corner.lib

# abstract, once
# The sample-bus reservation is taken off first, so that its tracks stay free in the abstract.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef -bloat_factor 1 $views/mu_sched.lef
}
