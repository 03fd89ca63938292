set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port at the root of a net, and the nearest clock gate on the way
proc clock_root {net} {
  set gate ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gate]
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# leaf repeaters
# The station banks' channel is full, so the legalizer put some leaf buffers across a bank
# macro from their sinks, and those leaf wires ran about 40 um round it to 62 ps of slew
# (run 15). A leaf whose farthest register is more than 30 um from its driver gets a buffer
# at the centre of its registers, which drives them. Dummy loads stay on the driver.
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set repeater_reach [expr {round(30.0 * $dbu)}]
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        ([string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]])} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    continue
  }
  lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y
  set farthest 0
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] - x y
    set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    incr sum_x $x
    incr sum_y $y
  }
  if {$farthest <= $repeater_reach} {
    continue
  }
  set repeater [odb::dbInst_create $block $repeater_master clkrep_$repeaters]
  set repeated [odb::dbNet_create $block clknet_rep_$repeaters]
  $repeated setSigType CLOCK
  $repeater setLocation [expr {$sum_x / [llength $sinks] - [$repeater_master getWidth] / 2}] \
    [expr {$sum_y / [llength $sinks] - [$repeater_master getHeight] / 2}]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  foreach sink $sinks {
    $sink disconnect
    $sink connect $repeated
  }
  incr repeaters
}
utl::info FLW 936 "Leaf repeaters on $repeaters clock nets whose registers lay more than 30 um from the driver."
global_connect

# register leaves of the tree
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [clock_root $net]
  }
}

# SRAM clock pins onto the register tree
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the tree two levels
# above the nearest ungated register leaf. A clock pin of 25 fF on a leaf or trunk net would
# slow every register below it. The fakeram inputs need about 58 ps of hold, so the SRAM is
# clocked about one buffer delay before its registers, which also gives its read paths that time.
set db [ord::get_db]
set halo 2.16
set index 0
foreach inst_name [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 0}]] {
  set inst [$block findInst $inst_name]
  set pins {}
  set old_net ""
  foreach entry $::sram_clock_pins {
    if {[lindex $entry 0] eq $inst_name} {
      lappend pins [$inst findITerm [lindex $entry 1]]
      set old_net [lindex $entry 2]
    }
  }
  set root [lindex [clock_root [$block findNet $old_net]] 0]
  lassign [[lindex $pins 0] getAvgXY] - pin_x pin_y

  set best NULL
  set best_distance 1e30
  dict for {name source} $leaves {
    if {$source ne [list $root ""]} {
      continue
    }
    set net [$block findNet $name]
    lassign [driver_location $net] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 932 "No ungated leaf of $root for $inst_name."
  }
  set feed $best
  for {set level 0} {$level < 2} {incr level} {
    set upper $feed
    foreach driver [$feed getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set upper [[[$driver getInst] findITerm A] getNet]
      }
    }
    set feed $upper
  }

  set master [$db findMaster BUFx12_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - round(($halo + 0.5) * $dbu) - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + round(($halo + 0.5) * $dbu)}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  utl::info FLW 931 [format "%s on clkbuf_sram_%d from %s, above %s %.1f um away." $inst_name $index \
    [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# port registers near the mean arrival
# Port budgets count from the mean clock arrival at the registers. A port register whose leaf
# is early or late moves to a nearby leaf whose registers are nearer the mean.
source /opt/signoff/sdc.tcl
set tolerance 20e-12
set reach [expr {round(20.0 * $dbu)}]
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $name] || [string match {SDF*} $name]}]
}
proc port_cone {start forward} {
  set found {}
  set seen {}
  set level [list $start]
  for {set depth 0} {$depth < 8 && [llength $level]} {incr depth} {
    set next_level {}
    foreach net $level {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        if {[is_register $inst]} {
          if {!$forward || [[$iterm getMTerm] getName] in {D SI}} {
            dict set found [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend next_level [$other getNet]
          }
        }
      }
    }
    set level $next_level
  }
  return [dict keys $found]
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk_core clk_ahb scan_en scan_mode rst_core_n} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach name [port_cone [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
    dict set port_registers $name 1
  }
}
# The packer's spare flops may take the round-start registers of a metal-only change, which
# load from tfb_req_valid, and a frozen tree could not move them later.
foreach inst [$block getInsts] {
  if {[string match spare_packer_flop_* [$inst getName]]} {
    dict set port_registers [$inst getName] 1
  }
}
utl::info FLW 935 "[dict size $port_registers] port registers."
set moved 0
foreach clock {clk_core clk_ahb} {
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {}
  set leaf_offsets {}
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set instance [$inst getName]
    set worst 0.0
    set signed {}
    dict for {corner time} $corners {
      set offset [expr {$time - [dict get $means $corner]}]
      lappend signed $offset
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
    dict set offsets $instance $worst
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaf_offsets [$net getName] $signed
  }
  set leaf_error {}
  dict for {leaf rows} $leaf_offsets {
    set worst 0.0
    for {set corner 0} {$corner < [llength [lindex $rows 0]]} {incr corner} {
      set sum 0.0
      foreach row $rows {
        set sum [expr {$sum + [lindex $row $corner]}]
      }
      set worst [expr {max($worst, abs($sum / [llength $rows]))}]
    }
    dict set leaf_error $leaf $worst
  }
  dict for {instance worst} $offsets {
    if {![dict exists $port_registers $instance] || abs($worst) <= $tolerance} {
      continue
    }
    set inst [$block findInst $instance]
    set clock_pin [$inst findITerm CLK]
    lassign [$clock_pin getAvgXY] - x y
    set best [[$clock_pin getNet] getName]
    set best_error [dict get $leaf_error $best]
    dict for {leaf error} $leaf_error {
      if {[dict get $leaves $leaf] ne [dict get $leaves $best] || $error >= $best_error - 5e-12} {
        continue
      }
      lassign [driver_location [$block findNet $leaf]] leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) <= $reach} {
        set best $leaf
        set best_error $error
      }
    }
    if {$best ne [[$clock_pin getNet] getName]} {
      $clock_pin disconnect
      $clock_pin connect [$block findNet $best]
      incr moved
    }
  }
}
utl::info FLW 933 "Moved $moved port registers to leaves nearer the mean arrival."
estimate_parasitics -placement

# port budgets follow the built tree
source $::env(MU_SDC_FILE)
estimate_parasitics -placement

# scan chains by clock leaf
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

# The platform's *xp* pattern bars the HB delay cells along with the weak gates. Hold repair
# may use them, since they give its delay at about half the area of a buffer chain.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing_helper
detailed_placement
check_placement -verbose

# tree wires at double spacing, leaves aside
# The leaves keep the default rule, so that the register clock pins stay easy to reach. The
# width stays default, because every routing layer of the kit takes rectangles only, and a
# double-width wire joined to its vias breaks that rule.
create_ndr -name clock_tree -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunks 0
set frontier [lmap port {clk_core clk_ahb} {[$block findBTerm $port] getNet}]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {![dict exists $leaves [$net getName]]} {
    assign_ndr -ndr clock_tree -net [$net getName]
    incr trunks
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || [$master isBlock]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
    } elseif {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}
utl::info FLW 934 "Non-default rule on $trunks clock tree nets."

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
global_connect
