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

# spares bound by a metal-only change (PICTURE_BINDING, optional), drawn apart from free ones
if {[info exists ::env(PICTURE_BINDING)] && $::env(PICTURE_BINDING) ne ""} {
  set file [open $::env(PICTURE_BINDING)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      set used([lindex $line 0]) 1
    }
  }
  close $file
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match TAPCELL* $name] || [string match PHY_* $name] || [string match FILLER* $name]} {
    continue
  } elseif {[string match spare_* $name] && ![string match *_tie* $name]} {
    set group [expr {[info exists used($name)] ? "spare_used" : "spare"}]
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

# wires of the nets listed in PICTURE_NETS (optional), as 0.3 um wide segments
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  set out [open $::env(PICTURE_BOXES) a]
  set file [open $::env(PICTURE_NETS)]
  set names [split [string trim [read $file]] \n]
  close $file
  set half [expr {0.15 * $dbu}]
  foreach name $names {
    set net [$block findNet [string trim $name]]
    if {$net eq "NULL"} {
      error "picture: net $name is not in $::env(PICTURE_ODB)"
    }
    if {[$net getWire] eq "NULL"} {
      # a tie net left with its tie cell alone has no wire
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "picture: net $name has no wire in $::env(PICTURE_ODB)"
      }
      continue
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH} {
        set previous {}
      } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
        set previous $points([$decoder getJunctionValue])
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous]} {
          lassign $previous x0 y0
          lassign $point x1 y1
          puts $out "changed_wire [microns [expr {min($x0, $x1) - $half}]] [microns [expr {min($y0, $y1) - $half}]]\
            [microns [expr {max($x0, $x1) + $half}]] [microns [expr {max($y0, $y1) + $half}]]"
        }
        set previous $point
        set points([$decoder getJunctionId]) $point
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set points([$decoder getJunctionId]) $previous
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  close $out
}
