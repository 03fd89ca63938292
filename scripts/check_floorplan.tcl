# usage: FLOW_RESULTS=<results folder> openroad -no_splash -exit scripts/check_floorplan.tcl
# CHECK_DB names another database than the placed one, and CHECK_CASE a Tcl file that alters the
# database before the checks (tests/cases).

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}

# flow settings
set settings {}
set config [open [file join [file dirname [info script]] .. flow config.mk]]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $expected} {
    fail "routing layers: $name is not $expected in flow/config.mk"
  } else {
    pass "routing layers: $name $expected"
  }
}
set halo [dict get $settings MACRO_ROWS_HALO_X]

# placed database
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
} else {
  read_db $::env(FLOW_RESULTS)/3_place.odb
}
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.3) > 0.013} {
  fail [format "outline: aspect %.3f, target 1.3" $aspect]
} else {
  pass [format "outline: %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr placed_cells
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization > 70.0} {
  fail [format "utilization: %.1f%% of the core after placement, above 70%%" $utilization]
} else {
  pass [format "utilization: %.1f%% of the core after placement (%d cells, %.0f um2 cells, %.0f um2 macros)" \
    $utilization $placed_cells $cell_area $macro_area]
}

# macros: orientation, pins facing their logic, edges
set expected {
  {u_score_mem*u_set_a_lo*} MY top
  {u_score_mem*u_set_b_lo*} R0 top
  {u_score_mem*u_set_a_hi*} MY top
  {u_score_mem*u_set_b_hi*} R0 top
  {u_cand_list*u_list_dl*} MY {}
  {u_cand_list*u_list_ul*} R0 {}
  {u_sta_bank*u_ram_even*} MY {left bottom}
  {u_sta_bank*u_ram_odd*} R0 bottom
  {u_desc_out*u_queue_even*} R0 right
  {u_desc_out*u_queue_odd*} R0 right
  {u_budget*u_rate*} MY {}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 11} {
  fail "macros: [llength $macros] found, 11 expected"
}
foreach {pattern orientation edges} $expected {
  set matches [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
  if {[llength $matches] != 1} {
    fail "macros: [llength $matches] instances match $pattern"
    continue
  }
  set inst [$block findInst [lindex $matches 0]]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne $orientation} {
    fail "macros: $name is [$inst getOrient], expected $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: $name leaves the core"
  }
  foreach edge $edges {
    set gap [dict get [dict create \
      left [um [expr {[$box xMin] - [$core xMin]}]] right [um [expr {[$core xMax] - [$box xMax]}]] \
      bottom [um [expr {[$box yMin] - [$core yMin]}]] top [um [expr {[$core yMax] - [$box yMax]}]]] $edge]
    if {$gap > 0.27} {
      fail [format "macros: %s is %.2f um from the %s core edge, not flush" $name $gap $edge]
    }
  }
  pass "macros: $name [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
}

# keep-outs: no standard cell inside a macro's halo
set halo_dbu [expr {round($halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_dbu && [$box xMin] < [$keepout xMax] + $halo_dbu &&
        [$box yMax] > [$keepout yMin] - $halo_dbu && [$box yMin] < [$keepout yMax] + $halo_dbu} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] in the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders} {
  fail "keep-outs: $intruders cells inside a $halo um macro halo"
} else {
  pass "keep-outs: no cell inside a $halo um macro halo"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft == 0} {
  fail "keep-outs: no soft blockage in the macro channels"
} else {
  pass "keep-outs: $soft soft blockages in channels"
}

# packer region: between the candidate lists, below the middle score macros, at least 10% free
set list_dl [[$block findInst [lindex [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] {u_cand_list*u_list_dl*}] 0]] getBBox]
set list_ul [[$block findInst [lindex [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] {u_cand_list*u_list_ul*}] 0]] getBBox]
set region [list [expr {[$list_dl xMax] + $halo_dbu}] [$list_dl yMin] [expr {[$list_ul xMin] - $halo_dbu}] [expr {[$list_dl yMax] + round(10.0 * $dbu)}]]
lassign $region region_x1 region_y1 region_x2 region_y2
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set dx [expr {min([$box xMax], $region_x2) - max([$box xMin], $region_x1)}]
  set dy [expr {min([$box yMax], $region_y2) - max([$box yMin], $region_y1)}]
  if {$dx > 0 && $dy > 0} {
    set row_area [expr {$row_area + [um $dx] * [um $dy]}]
  }
}
set used_area 0.0
foreach inst [$block getInsts] {
  # fill and decap cells of a routed database stand in free space, so they count as free
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set dx [expr {min([$box xMax], $region_x2) - max([$box xMin], $region_x1)}]
  set dy [expr {min([$box yMax], $region_y2) - max([$box yMin], $region_y1)}]
  if {$dx > 0 && $dy > 0} {
    set used_area [expr {$used_area + [um $dx] * [um $dy]}]
  }
}
set free [expr {100.0 * (1.0 - $used_area / max($row_area, 1e-9))}]
if {$free < 10.0} {
  fail [format "packer region: %.1f%% free, below 10%%" $free]
} else {
  pass [format "packer region: %.1f%% of %.0f um2 free" $free $row_area]
}

# pin sides
set sides {qm_ left mac_ left snd_ top tfb_ right ahb_ bottom clk_ bottom rst_ bottom scan_ bottom}
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {prefix edge} $sides {
    if {[string match $prefix* $name]} {
      set side $edge
    }
  }
  if {$side eq ""} {
    fail "pins: $name has no side"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pins: $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set at [dict create left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
    bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {![dict get $at $side]} {
    incr wrong
    fail "pins: $name is not on the $side edge"
  } elseif {$layer ni {M2 M3 M4 M5 M6 M7}} {
    incr wrong
    fail "pins: $name is on $layer, outside M2 to M7"
  }
}
if {!$wrong} {
  pass "pins: every signal pin on its edge, on M2 to M7"
}

# M7 reservation: tracks under an M7 obstruction across the die height are reserved
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set reserved {}
foreach x $tracks {
  foreach band $bands {
    if {$x - $half_width >= [lindex $band 0] && $x + $half_width <= [lindex $band 1]} {
      lappend reserved $x
      break
    }
  }
}
set share [expr {100.0 * [llength $reserved] / max(1, [llength $tracks])}]
if {$share < 100.0 / 3} {
  fail [format "M7 reservation: %d of %d tracks (%.1f%%), below a third" [llength $reserved] [llength $tracks] $share]
} else {
  pass [format "M7 reservation: %d of %d tracks (%.1f%%) in %d bands" [llength $reserved] [llength $tracks] $share [llength $bands]]
}
set band_starts [lsort -integer [lmap band $bands {lindex $band 0}]]
set pitches {}
for {set i 1} {$i < [llength $band_starts]} {incr i} {
  lappend pitches [expr {[lindex $band_starts $i] - [lindex $band_starts [expr {$i - 1}]]}]
}
if {[llength [lsort -unique $pitches]] > 1} {
  fail "M7 reservation: bands do not repeat at one pitch ([lsort -unique $pitches])"
} elseif {[llength $pitches]} {
  pass "M7 reservation: bands repeat every [um [lindex $pitches 0]] um"
}

# no block shape on a reserved track: supply wires, their vias and pins on M7
proc on_reserved {x_min x_max} {
  global reserved half_width
  foreach x $reserved {
    if {$x_max > $x - $half_width && $x_min < $x + $half_width} {
      return 1
    }
  }
  return 0
}
set shapes 0
set blocked 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7} {
          lappend boxes [list [$sbox xMin] [$sbox xMax]]
        }
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend boxes [list [$sbox xMin] [$sbox xMax]]
      }
      foreach box $boxes {
        incr shapes
        if {[on_reserved {*}$box]} {
          incr blocked
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        incr shapes
        if {[on_reserved [$box xMin] [$box xMax]]} {
          incr blocked
        }
      }
    }
  }
}
if {$blocked} {
  fail "M7 reservation: $blocked of $shapes block shapes on M7 sit on reserved tracks"
} else {
  pass "M7 reservation: none of $shapes block shapes on M7 sits on a reserved track"
}

# scan: every flop but the synchronizers (MU_SYNC_FLOPS in the flow settings) is a scan flop
# enabled by scan_en, and no synchronizer flop is a scan flop
proc synchronizer {name} {
  global settings
  foreach pattern [dict get $settings MU_SYNC_FLOPS] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set plain 0
set scan 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master] && [synchronizer $name]} {
    fail "scan: synchronizer flop $name is a scan flop"
  } elseif {[string match SDFH* $master]} {
    incr scan
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL"} {
      incr loose
    }
  } elseif {[string match DFFHQ* $master] && ![synchronizer $name]} {
    incr plain
    if {$plain <= 5} {
      puts "  $name is a $master"
    }
  }
}
if {$plain} {
  fail "scan: $plain flops are not scan flops"
} elseif {$loose} {
  fail "scan: $loose scan flops have no enable"
} else {
  pass "scan: $scan scan flops, every one enabled"
}

# scan chains
# Nine chains run from scan_in to scan_out with a port buffer at each end. Chains 0 to 7 are on
# clk_core and hold within 16 flops of each other, and chain 8 is on clk_ahb alone.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver] || [string match INV* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc next_stages {net} {
  set found {}
  set level [list $net]
  while {[llength $level]} {
    set next_level {}
    foreach net $level {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[is_buffer $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} {
              lappend next_level [$out getNet]
            }
          }
        }
      }
    }
    set level $next_level
  }
  return $found
}
set chain_lengths {}
set chained {}
for {set chain 0} {$chain < 9} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    fail "scan chains: chain $chain has no scan_in or scan_out port"
    continue
  }
  set buffered 1
  foreach iterm [[$in_port getNet] getITerms] {
    if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
      set buffered 0
    }
  }
  set driver NULL
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {!$buffered || $driver eq "NULL" || ![is_buffer $driver]} {
    fail "scan chains: chain $chain lacks a port buffer at scan_in or scan_out"
  }
  set expected_clock [expr {$chain == 8 ? "clk_ahb" : "clk_core"}]
  set length 0
  set net [$in_port getNet]
  set end ""
  while {1} {
    set found [next_stages $net]
    if {[llength $found] != 1} {
      set end "[llength $found] stages after flop $length"
      break
    }
    lassign [lindex $found 0] kind stage
    if {$kind eq "port"} {
      set end $stage
      break
    }
    if {[dict exists $chained [$stage getName]]} {
      set end "flop [$stage getName] a second time"
      break
    }
    dict set chained [$stage getName] $chain
    incr length
    set name [$stage getName]
    if {[synchronizer $name]} {
      fail "scan chains: synchronizer flop $name is on chain $chain"
    }
    set clock [clock_port $stage]
    if {$clock ne $expected_clock} {
      fail "scan chains: $name on chain $chain is clocked from '$clock', not $expected_clock"
    }
    set net [[$stage findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "scan chains: chain $chain ends at $end"
  }
  lappend chain_lengths $length
}
if {[llength $chain_lengths] == 9} {
  set core_lengths [lrange $chain_lengths 0 7]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 16} {
    fail "scan chains: chains 0 to 7 hold $core_lengths flops, $spread apart, more than 16"
  } else {
    pass "scan chains: chains 0 to 7 hold $core_lengths flops, $spread apart, at most 16"
  }
}
if {[dict size $chained] != $scan} {
  fail "scan chains: [dict size $chained] of $scan scan flops are on a chain"
} else {
  pass "scan chains: every scan flop on one chain, chain 8 holds [lindex $chain_lengths 8]"
}

# legality: every instance placed, macros on the manufacturing grid and apart
set grid [expr {round([$tech getManufacturingGrid])}]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  fail "legality: $unplaced instances are not placed"
} else {
  pass "legality: every instance placed"
}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "legality: [$inst getName] is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "legality: [$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] $box
}
pass "legality: [llength $macros] macros checked for grid and overlap"

# supplies: every supply pin of every instance is on VDD or VSS
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr loose_supplies
    }
  }
}
if {$loose_supplies} {
  fail "supplies: $loose_supplies supply pins are not on VDD or VSS"
} else {
  pass "supplies: every supply pin on VDD or VSS"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
