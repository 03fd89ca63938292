# a floorplan that breaks three targets: a score macro turned away from its channel,
# a queue manager pin on the east edge, and a supply strap on the sample-bus tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match {u_score_mem*u_set_b_lo*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm qm_upd_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - round(0.1 * $dbu)}] [expr {round(50 * $dbu)}] \
  [$die xMax] [expr {round(50.024 * $dbu)}]

set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $strap [[[ord::get_db] getTech] findLayer M7] [expr {round(1.0 * $dbu)}] [expr {round(2 * $dbu)}] \
  [expr {round(1.544 * $dbu)}] [expr {round(160 * $dbu)}] STRIPE
