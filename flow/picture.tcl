# instance boxes grouped by unit, for the layout picture
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set core [$block getCoreArea]
puts $out "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match TAPCELL* $name] || [string match PHY_* $name] || [string match FILLER* $name]} {
    continue
  } elseif {[string match clkbuf* $name] || [string match *clk* [$master getName]]} {
    set group clock
  } elseif {[regexp {^\\?(u_[a-z_]+)} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

foreach blockage [$block getObstructions] {
  set layer [[$blockage getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M7"} {
    set box [$blockage getBBox]
    puts $out "band [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}
close $out
