# The router moves untouched neighbours and clock wires when it reroutes a routed block, so the
# changed nets are routed here in a scratch session in which every other net is held as special
# wiring. eco/metal_splice.tcl then takes their wires into the patched database.
# The session is loaded from DEF. In a session read from the database the router stops at the old
# guides (DRT-0155), and with those removed it crashed, so a database given as input is written to
# DEF first in a session of its own.
set_thread_count $::env(MU_METAL_THREADS)
source [file join [file dirname [info script]] drc_filter.tcl]
set work $::env(MU_METAL_WORK)
file mkdir $work

# patched design as DEF
set input $::env(MU_METAL_INPUT)
if {[file extension $input] eq ".odb"} {
  set def $work/metal_patched.def
  set script [open $work/metal_write_def.tcl w]
  puts $script "read_db {$input}\nwrite_def {$def}"
  close $script
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -no_init -no_splash -exit $work/metal_write_def.tcl >@ stdout 2>@ stderr
  if {![file exists $def]} {
    utl::error FLW 800 "No DEF was written from $input."
  }
} else {
  set def $input
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# changed nets
set changed {}
set file [open $::env(MU_METAL_NETS)]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 801 "Changed net $name is not in the patched design."
  }
  if {[$net isSpecial]} {
    utl::error FLW 802 "Changed net $name is a special net."
  }
  lappend changed $net
}
close $file
if {![llength $changed]} {
  utl::error FLW 803 "The list of changed nets is empty."
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set ::listed([$net getName]) 1
}
utl::info FLW 804 "[llength $changed] changed nets."

# rectangles of a routed net's wire, with its vias as via instances
# Segment ends are extended by half the width unless the point gives an extension, and RECT
# patches lie relative to the last point, as in the DEF.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set rule NULL
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set rule NULL
        set previous {}
        if {$opcode == $odb::dbWireDecoder_JUNCTION} {
          set previous $points([$decoder getJunctionValue])
        }
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension {}
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        set half [expr {($rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]) / 2}]
        if {[llength $previous]} {
          lassign $previous x0 y0 e0
          set e0 [expr {$e0 eq "" ? $half : $e0}]
          set e1 [expr {$extension eq "" ? $half : $extension}]
          if {$x0 == $x && $y0 == $y} {
            set rect [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
          } elseif {$y0 == $y && $x0 < $x} {
            set rect [list [expr {$x0 - $e0}] [expr {$y - $half}] [expr {$x + $e1}] [expr {$y + $half}]]
          } elseif {$y0 == $y} {
            set rect [list [expr {$x - $e1}] [expr {$y - $half}] [expr {$x0 + $e0}] [expr {$y + $half}]]
          } elseif {$y0 < $y} {
            set rect [list [expr {$x - $half}] [expr {$y0 - $e0}] [expr {$x + $half}] [expr {$y + $e1}]]
          } else {
            set rect [list [expr {$x - $half}] [expr {$y - $e1}] [expr {$x + $half}] [expr {$y0 + $e0}]]
          }
          lappend shapes [list rect $layer {*}$rect]
        }
        set previous [list $x $y $extension]
        set points([$decoder getJunctionId]) $previous
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        set previous [list $x $y {}]
        set points([$decoder getJunctionId]) $previous
        lappend shapes [list via $via $x $y]
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
        if {$rule ne "NULL"} {
          set rule [[$rule getNonDefaultRule] getLayerRule $layer]
        }
      } $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        lassign $previous x y
        set offsets [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]
        lappend shapes [list rect $layer [expr {$x + [lindex $offsets 0]}] [expr {$y + [lindex $offsets 1]}] \
          [expr {$x + [lindex $offsets 2]}] [expr {$y + [lindex $offsets 3]}]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
      } $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        utl::error FLW 805 "Net [[$wire getNet] getName] has a short or virtual path, which is not held."
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

# every other net held as special wiring
# The router checks no corner spacing against special wiring, so the held shapes on M2 to M4
# near the changed nets are also copied as obstructions, against which it does.
set dbu [$block getDbUnitsPerMicron]
set ::bucket [expr {2 * $dbu}]
set halo [expr {2 * $dbu}]
proc buckets {x1 y1 x2 y2} {
  set keys {}
  for {set i [expr {$x1 / $::bucket}]} {$i <= $x2 / $::bucket} {incr i} {
    for {set j [expr {$y1 / $::bucket}]} {$j <= $y2 / $::bucket} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}
foreach net $changed {
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  if {![llength $boxes]} {
    continue
  }
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  foreach key [buckets [expr {max(0, $x1 - $halo)}] [expr {max(0, $y1 - $halo)}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]] {
    set ::near($key) 1
  }
}
proc obstruct {layer x1 y1 x2 y2} {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 4} {
    return 0
  }
  foreach key [buckets $x1 $y1 $x2 $y2] {
    if {[info exists ::near($key)]} {
      odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2
      return 1
    }
  }
  return 0
}
set held 0
set obstructions 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists ::listed([$net getName])]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    odb::dbSBox_create $special {*}[lrange $shape 1 end] NONE
    if {[lindex $shape 0] eq "rect"} {
      incr obstructions [obstruct {*}[lrange $shape 1 end]]
      continue
    }
    lassign $shape - via x y
    foreach box [$via getBoxes] {
      incr obstructions [obstruct [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
# The power grid's via stacks from M2 to M5 leave pads on M3 and M4. The router checked no
# spacing against them either (run on run 17's base: seven violations, all at one stack column),
# so their shapes near the changed nets are obstructions too. Its M2 rails are left to the router,
# which kept its spacing to them.
set grid_obstructions 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [$sbox getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 3} {
          incr grid_obstructions [obstruct $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {$via eq "NULL"} {
        utl::error FLW 811 "A via of net [$net getName] has neither a block nor a technology via."
      }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 3} {
          continue
        }
        incr grid_obstructions [obstruct $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
}
if {!$grid_obstructions} {
  utl::error FLW 812 "No power grid shape near the changed nets was found to hold as an obstruction."
}
utl::info FLW 813 "$grid_obstructions power grid shapes on M3 and M4 near the changed nets held as obstructions."
if {[llength $unrouted]} {
  utl::error FLW 806 "[llength $unrouted] nets outside the list have no wires, first [lindex $unrouted 0]."
}
utl::info FLW 807 "$held nets held as special wiring, $obstructions of their shapes near the changed nets also as obstructions."

# global and detailed route on M1 to M4
set_routing_layers -signal M2-M4
global_route -verbose
set drc_report $::env(MU_METAL_DRC_REPORT)
# A violation on these few nets that outlives 20 iterations has stayed to the 64th in trials,
# so the route stops there and the report is read.
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $::env(MU_METAL_ROUTE_ITERATIONS)
set violations [drt::detailed_route_num_drvs]
# The held shapes stand as obstructions here, and the router's end-of-line keep-out check
# against an obstruction flags wiring that it passes against the same shapes as wires: in run
# 22, with the round start's join net kept with its base wires as a trial, it flagged that
# net's base wiring beside a via pad of its neighbour, which the base's route and sign-off's
# deck both pass. On run 26's base it kept a corner spacing at a base pin of the round start's
# join net against held neighbours through 20 iterations, where the base's own route of that
# net is clean. A violation of those two types between a changed net and obstructions alone is
# listed and left to the splice's rule check (eco/metal_splice.tcl), which reads the real shapes
# and stops on any violation that the splice adds, and to sign-off's DRC; any other violation,
# or a line of the report that does not parse, stops the stage here.
if {$violations} {
  if {[catch {drc_report_read $drc_report} listed_violations]} {
    utl::error FLW 814 "Route report: $listed_violations"
  }
  if {[llength $listed_violations] != $violations} {
    utl::error FLW 815 "$drc_report lists [llength $listed_violations] violations, the router counted $violations."
  }
  lassign [drc_route_split $listed_violations [array names ::listed]] left other
  if {[llength $other]} {
    foreach violation $other {
      utl::warn FLW 817 "Route violation: $violation"
    }
    utl::error FLW 808 "Detailed route of the changed nets left $violations violations, [llength $other] of them not an end-of-line keep-out or corner spacing against obstructions alone ($drc_report)."
  }
  utl::warn FLW 816 "Left to the splice's rule check: [llength $left] end-of-line keep-outs or corner spacings between a changed net and held shapes, flagged against their obstruction copies: [join $left {; }]."
}
foreach net $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::error FLW 809 "Changed net [$net getName] has no wires after detailed route."
  }
}
utl::info FLW 810 "Detailed route of [llength $changed] changed nets ended with $violations violations left to the splice's rule check."
write_db $::env(MU_METAL_ROUTED)
