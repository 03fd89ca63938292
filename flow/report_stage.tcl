# timing, size and Vt figures of a stage's database, for the run records
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

set block [ord::get_db_block]
set counts [dict create logic 0 tap 0 macro 0 slvt 0 lvt 0 other 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match TAPCELL* $name] || [string match *TAP* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts tap
  } else {
    dict incr counts logic
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    } elseif {[string match *_L $name]} {
      dict incr counts lvt
    } else {
      dict incr counts other
    }
  }
}
puts "cells: $counts"
puts [format "logic cell area %.0f um2, SLVT share %.1f%%" $cell_area [expr {100.0 * [dict get $counts slvt] / [dict get $counts logic]}]]
report_design_area
