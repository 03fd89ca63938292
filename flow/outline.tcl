# core outline for 52% utilization at 1.3:1, macros counted, from the synthesized netlist
read_db $::env(FLOW_RESULTS)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$area / 0.52}]
set height [expr {ceil(sqrt($core_area / 1.3) / 0.27) * 0.27}]
set width [expr {ceil(1.3 * $height / 0.054) * 0.054}]
set margin 2.16
puts [format "instance area %.0f um2, core %.3f x %.3f um" $area $width $height]
puts [format "DIE_AREA = 0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
