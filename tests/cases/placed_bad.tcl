# a placed database with a rate table moved onto an output-queue macro and off the
# manufacturing grid, and one cell cut from its supply
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_budget*u_rate*} [$inst getName]]} {
    set rate $inst
  }
  if {[string match {u_desc_out*u_queue_odd*} [$inst getName]]} {
    set queue $inst
  }
}
set box [$queue getBBox]
$rate setPlacementStatus PLACED
$rate setLocation [expr {[$box xMin] + 1}] [$box yMin]
$rate setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match *DFF* [[$inst getMaster] getName]] == 0} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
        break
      }
    }
    break
  }
}
