# spare cells first, so that their flops join the chains
# The flow sources this file inside a procedure, and the spare script's procedures share its
# variables, so it runs at global level.
uplevel #0 [list source [file join [file dirname [info script]] spares.tcl]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input NULL
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          if {$input ne "NULL"} {
            return ""
          }
          set input $candidate
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of the given height, upwards or downwards.
proc serpentine {flops band upwards} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {int($y / $band)}]
    if {!$upwards} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# scan flops by clock, synchronizers left out
set sync_patterns $::env(MU_SYNC_FLOPS)
set core_flops {}
set ahb_flops {}
set skipped {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set sync 0
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} {
      set sync 1
    }
  }
  if {$sync} {
    lappend skipped $inst
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk_core {lappend core_flops $inst}
    clk_ahb {lappend ahb_flops $inst}
    default {utl::error FLW 940 "$name has no clock from clk_core or clk_ahb."}
  }
}
if {[llength $skipped]} {
  utl::error FLW 941 "[llength $skipped] synchronizer flops are scan flops, starting with [[lindex $skipped 0] getName]."
}

# core chains
# Equal counts in eight upright strips, taken in the order of their scan_in pins. Each chain
# climbs the west half of its strip and comes back down the east half, so both of its ends
# stay near the south edge where the scan pins are.
set chain_count 8
set band [expr {round(2.16 * $dbu)}]
set by_x [lmap entry [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [location $inst] 0] $inst}]] {lindex $entry 1}]
set total [llength $by_x]
set pin_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bpin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend pin_order [list [[$bpin getBBox] xMin] $chain]
}
set pin_order [lmap entry [lsort -integer -index 0 $pin_order] {lindex $entry 1}]
set chains {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set first [expr {$strip * $total / $chain_count}]
  set last [expr {($strip + 1) * $total / $chain_count - 1}]
  set members [lrange $by_x $first $last]
  set half [expr {[llength $members] / 2}]
  set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $members $half end] $band 0]]
  dict set chains [lindex $pin_order $strip] $order
}

# chain 8, nearest neighbour from its scan_in pin
set bpin [lindex [[$block findBTerm "scan_in\[8\]"] getBPins] 0]
set here [list [[$bpin getBBox] xMin] [[$bpin getBBox] yMin]]
set left $ahb_flops
set order {}
while {[llength $left]} {
  set best 0
  set best_distance inf
  for {set i 0} {$i < [llength $left]} {incr i} {
    lassign [location [lindex $left $i]] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  set inst [lindex $left $best]
  lappend order $inst
  set here [location $inst]
  set left [lreplace $left $best $best]
}
dict set chains 8 $order

# stitching
# A port buffer may stand between a scan pin and the chain. The tie cell that held scan_out
# low in the RTL goes once no pin uses it. The chain file has a line for each scan flop, from
# scan_in to scan_out, with the chain number and the name as the netlist escapes it.
# A scan_in that drives nothing yet gets a port buffer of its own at the chain's first flop.
proc port_net {bterm first} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} {
          return [$out getNet]
        }
      }
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $buffered
}

set lengths {}
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
  set previous [port_net [$block findBTerm "scan_in\[$chain\]"] [lindex $order 0]]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_net NULL
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    # a port buffer of its own, placed at the chain's last flop and legalized with the rest
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tie_net $out_net
    $bterm disconnect
    set out_port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $bterm connect $out_port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_port_net
    set last [lindex $order end]
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }

  foreach inst $order {
    puts $chain_file "$chain [string map {\\ {}} [$inst getName]]"
  }
  lappend lengths [llength $order]
}
close $chain_file
utl::info FLW 942 "Stitched chains of [join $lengths {, }] scan flops."
