set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] spare_plan.tcl]

# free placement points
# Rows are cut around the macros and their halos, so a point on a row is free.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc on_row {x y} {
  foreach row $::rows {
    lassign $row x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# nearest free point to a target, searched on a 0.5 um lattice
proc free_point {x y} {
  set step [expr {round(0.5 * $::dbu)}]
  for {set ring 0} {$ring < 80} {incr ring} {
    set best {}
    set best_distance inf
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance && [on_row $px $py]} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if {[llength $best]} {
      return $best
    }
  }
  return {}
}

# cluster points
# General clusters sit at the centre of the free points of each grid square, so that a
# square cut by a macro still gets one where its cells are. A square with less than a tenth
# of its area free is left to its neighbours.
set core [$block getCoreArea]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / ($spare_pitch * $dbu)))}]
set grid_rows [expr {int(ceil(([$core yMax] - [$core yMin]) / ($spare_pitch * $dbu)))}]
set square_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set square_height [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set sample [expr {round(1.0 * $dbu)}]
set clusters {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x1 [expr {[$core xMin] + $column * $square_width}]
    set y1 [expr {[$core yMin] + $row * $square_height}]
    set free 0
    set total 0
    set sum_x 0.0
    set sum_y 0.0
    for {set x [expr {round($x1 + $sample / 2)}]} {$x < $x1 + $square_width} {incr x $sample} {
      for {set y [expr {round($y1 + $sample / 2)}]} {$y < $y1 + $square_height} {incr y $sample} {
        incr total
        if {[on_row $x $y]} {
          incr free
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
    }
    if {$free < 0.1 * $total} {
      continue
    }
    set point [free_point [expr {round($sum_x / $free)}] [expr {round($sum_y / $free)}]]
    dict set clusters "r${row}c${column}" [list $point $spare_general]
  }
}

# change clusters at the join points of the MCS-spread rule and by the AHB front end
proc driver_point {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "Spare cluster: net $net_name is missing."
  }
  set box [[[$net getFirstOutput] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_ahb_slave.* [$inst getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
}
set change_points [dict create \
  packer [driver_point u_packer.mimo_accept] \
  cfg [driver_point u_cfg_regs.threshold_load] \
  ahb [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]]
dict for {name point} $change_points {
  dict set clusters $name [list [free_point {*}$point] [dict get $spare_change $name]]
}

# reach
# A grid square cut by a macro gets its cluster off its centre, and the legalizer moves cells
# further, so a clean rebuild left 3 cells up to 21.10 um from the nearest cluster (run 20).
# Free points farther than the target from every cluster get a general cluster of their own,
# the farthest first, until none is left.
set lattice [expr {round(2.0 * $dbu)}]
set free_points {}
for {set x [expr {[$core xMin] + $lattice / 2}]} {$x < [$core xMax]} {incr x $lattice} {
  for {set y [expr {[$core yMin] + $lattice / 2}]} {$y < [$core yMax]} {incr y $lattice} {
    if {[on_row $x $y]} {
      lappend free_points [list $x $y]
    }
  }
}
set target [expr {$spare_reach_target * $dbu}]
for {set added 0} {$added <= $spare_reach_clusters} {incr added} {
  set worst {}
  set worst_distance 0.0
  foreach free $free_points {
    lassign $free x y
    set nearest inf
    dict for {name entry} $clusters {
      lassign [lindex $entry 0] cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst_distance} {
      set worst $free
      set worst_distance $nearest
    }
  }
  if {$worst_distance <= $target} {
    break
  }
  if {$added == $spare_reach_clusters} {
    utl::error FLW 993 "Spare clusters: a free point lies [format %.2f [expr {$worst_distance / $dbu}]] um\
      from every cluster after $added added clusters."
  }
  dict set clusters "f$added" [list [free_point {*}$worst] $spare_general]
  utl::info FLW 994 "Spare cluster f$added added at [format {%.2f %.2f} [expr {[lindex $worst 0] / double($dbu)}]\
    [expr {[lindex $worst 1] / double($dbu)}]], [format %.2f [expr {$worst_distance / $dbu}]] um from every other cluster."
}

# spare cells
# Each cluster is laid out as a small block of cells around its point, and the detailed
# placer legalizes it with the rest. Gates are dont-touch so that repair and dead-logic
# removal keep them. Flops stay free of it, because the tree builder skips a dont-touch sink.
set scan_enable [$block findNet scan_en]
set clock_nets [dict create clk_core [[$block findBTerm clk_core] getNet] clk_ahb [[$block findBTerm clk_ahb] getNet]]
proc new_tie {cluster kind} {
  global block db spare_masters ties cells
  set index [llength [dict get $ties $cluster $kind]]
  set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_masters $kind]] spare_${cluster}_${kind}_$index]
  set net [odb::dbNet_create $block spare_${cluster}_${kind}_net_$index]
  [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
  dict set ties $cluster $kind [concat [dict get $ties $cluster $kind] [list [list $inst $net 0]]]
  lappend cells $inst
}
proc tie_net {cluster kind} {
  global ties spare_tie_fanout
  set list [dict get $ties $cluster $kind]
  lassign [lindex $list end] inst net loads
  if {$loads >= $spare_tie_fanout} {
    new_tie $cluster $kind
    set list [dict get $ties $cluster $kind]
    lassign [lindex $list end] inst net loads
  }
  dict set ties $cluster $kind [lreplace $list end end [list $inst $net [incr loads]]]
  return $net
}

set ties {}
set created 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {cluster entry} $clusters {
  lassign $entry point contents
  lassign $point cluster_x cluster_y
  dict set ties $cluster tiehi {}
  dict set ties $cluster tielo {}
  set cells {}
  new_tie $cluster tiehi
  new_tie $cluster tielo
  dict for {kind count} $contents {
    set master [$db findMaster [dict get $spare_masters $kind]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
      set tie [expr {$kind in $spare_tie_high ? "tiehi" : "tielo"}]
      if {$kind eq "flop"} {
        set clock [expr {$cluster eq "ahb" ? "clk_ahb" : "clk_core"}]
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm D] connect [tie_net $cluster tielo]
        [$inst findITerm SE] connect $scan_enable
        set output [odb::dbNet_create $block spare_${cluster}_${kind}_${index}_qn]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [tie_net $cluster $tie]
          }
        }
      }
      lappend cells $inst
    }
  }

  # a block about twice as wide as high, centred on the point
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set block_rows [expr {max(1, round(sqrt($width / (2.0 * $row_height))))}]
  set row_width [expr {$width / $block_rows + 4 * $site_width}]
  set x [expr {$cluster_x - $row_width / 2}]
  set y [expr {$cluster_y - $block_rows * $row_height / 2}]
  set start_x $x
  foreach inst $cells {
    if {$x - $start_x + [[$inst getMaster] getWidth] > $row_width} {
      set x $start_x
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    incr created
  }
}

# The supply pins are joined before the dont-touch is set, because global connection passes
# over dont-touch cells.
global_connect
dict for {cluster kinds} $ties {
  dict for {kind list} $kinds {
    foreach tie $list {
      [lindex $tie 1] setDoNotTouch 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 991 "Placed $created spare cells in [dict size $clusters] clusters at a pitch of $spare_pitch um."
