# join nets of the MCS-spread change that synthesis left without loads
# The revision reads such a net, but the floorplan's dead-logic removal would delete it and its
# cone. Its driver carries a dont-touch through that step only, because the power grid's global
# connection passes over dont-touch cells; join_nets.tcl takes it off again.
set block [ord::get_db_block]
foreach name $::env(MU_JOIN_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "join net $name is missing after synthesis"
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    set driver [[$net getFirstOutput] getInst]
    $driver setDoNotTouch 1
    puts "join net $name: no loads, driver [$driver getName] kept"
  }
}
