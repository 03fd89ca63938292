# Chains stitched at global placement follow the flops' places, but the tree then puts
# neighbours on different leaves, often well apart in latency, and hold repair fills the shift
# paths with delay cells. Here each chain is stitched again by clock leaf, before hold repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# next chain stage behind a net, through buffers
# Returns the flops or scan_out ports reached, and the buffers passed on the way.
proc chain_successor {net} {
  set found {}
  set buffers {}
  set level [list $net]
  while {[llength $level]} {
    set next_level {}
    foreach net $level {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop [$iterm getInst]]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
          lappend buffers $inst
          lappend next_level [output_net $inst]
        }
      }
    }
    set level $next_level
  }
  return [list $found $buffers]
}

# chains as stitched
# Every chain starts at the output of its scan_in port buffer and ends at the input of its
# scan_out port buffer. Both buffers stay where they are.
set chain_count 9
set heads {}
set tails {}
set members {}
set passed {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set head [$iterm getInst]
    }
  }
  if {$head eq "NULL"} {
    utl::error FLW 950 "scan_in\[$chain\] has no port buffer."
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tail [$iterm getInst]
    }
  }
  if {$tail eq "NULL"} {
    utl::error FLW 951 "scan_out\[$chain\] has no port buffer."
  }
  dict set heads $chain $head
  dict set tails $chain $tail

  set order {}
  set net [output_net $head]
  while {1} {
    lassign [chain_successor $net] found buffers
    foreach buffer $buffers {
      if {$buffer ne $tail} {
        lappend passed $buffer
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 952 "Chain $chain forks or breaks after [llength $order] flops."
    }
    lassign [lindex $found 0] kind stage
    if {$kind eq "port"} {
      break
    }
    lappend order $stage
    set net [[$stage findITerm QN] getNet]
  }
  if {$stage ne [$block findBTerm "scan_out\[$chain\]"]} {
    utl::error FLW 953 "Chain $chain ends at [$stage getName]."
  }
  dict set members $chain $order
}

# leaf latencies
# Each leaf (the net on its flops' clock pins) gets the mean arrival of its flops at each corner.
set arrivals {}
foreach clock {clk_core clk_ahb} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict for {corner time} $corners {
      dict lappend arrivals $leaf $corner $time
    }
  }
}
set ::leaf_latency {}
dict for {leaf pairs} $arrivals {
  set sums {}
  set counts {}
  foreach {corner time} $pairs {
    dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    dict incr counts $corner
  }
  dict set ::leaf_latency $leaf [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
}

# latency rise from one leaf to the next, the worst over the corners, in ps
proc latency_rise {from to} {
  if {$from eq "" || $from eq $to || ![dict exists $::leaf_latency $from] || ![dict exists $::leaf_latency $to]} {
    return 0.0
  }
  set worst -1e9
  dict for {corner time} [dict get $::leaf_latency $to] {
    set worst [expr {max($worst, ($time - [dict get $::leaf_latency $from $corner]) * 1e12)}]
  }
  return $worst
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# flops of a list grouped by leaf, with each group's centre
proc leaf_groups {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [leaf_of $inst] $inst
  }
  set result {}
  dict for {leaf insts} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [flop_location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend result [list $leaf [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $insts]
  }
  return $result
}

# Groups are taken in the direction of travel. Among the groups that lie within a window of
# the nearest remaining one, the next is the closest, where every ps by which its leaf is
# later than the current one counts as some length. A launching leaf much earlier than the
# capturing one would need hold delay.
set ::scan_window [expr {round(20.0 * $dbu)}]
set ::scan_rise_length [expr {round(3.0 * $dbu)}]
proc sweep {groups here direction} {
  set order {}
  set leaf ""
  while {[llength $groups]} {
    if {$direction eq "any"} {
      set candidates $groups
    } else {
      set ys [lmap group $groups {lindex $group 2}]
      set front [expr {$direction eq "up" ? [tcl::mathfunc::min {*}$ys] : [tcl::mathfunc::max {*}$ys]}]
      set candidates {}
      foreach group $groups {
        if {abs([lindex $group 2] - $front) <= $::scan_window} {
          lappend candidates $group
        }
      }
    }
    set best ""
    set best_cost inf
    foreach group $candidates {
      lassign $group name x y
      set rise [latency_rise $leaf $name]
      set cost [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1]) + max(0.0, $rise) * $::scan_rise_length}]
      if {$cost < $best_cost} {
        set best $group
        set best_cost $cost
      }
    }
    set groups [lsearch -all -inline -not -exact $groups $best]
    set leaf [lindex $best 0]

    # nearest neighbour inside the group
    set left [lindex $best 3]
    while {[llength $left]} {
      set index 0
      set nearest inf
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [flop_location [lindex $left $i]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $nearest} {
          set index $i
          set nearest $distance
        }
      }
      set inst [lindex $left $index]
      lappend order $inst
      set here [flop_location $inst]
      set left [lreplace $left $index $index]
    }
  }
  return [list $order $here]
}

proc buffer_location {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

# core chains
# The leaves, in order of their centres' x, are cut into eight strips of equal counts, so at
# most one leaf is shared by two neighbouring strips. Each strip keeps the chain whose scan_in
# pin is in the same place in x, climbs its west half and comes back down its east half.
set core_flops {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend core_flops {*}[dict get $members $chain]
}
set by_x {}
foreach group [lsort -integer -index 1 [leaf_groups $core_flops]] {
  set keyed [lmap inst [lindex $group 3] {list [lindex [flop_location $inst] 0] $inst}]
  lappend by_x {*}[lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}
set pin_order {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bpin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend pin_order [list [[$bpin getBBox] xMin] $chain]
}
set pin_order [lmap entry [lsort -integer -index 0 $pin_order] {lindex $entry 1}]
set total [llength $by_x]
set chains {}
for {set strip 0} {$strip < 8} {incr strip} {
  set chain [lindex $pin_order $strip]
  set strip_flops [lrange $by_x [expr {$strip * $total / 8}] [expr {($strip + 1) * $total / 8 - 1}]]

  # halves split between leaves, near the middle count
  set groups [lsort -integer -index 1 [leaf_groups $strip_flops]]
  set half [expr {[llength $strip_flops] / 2}]
  set count 0
  set split 0
  set best inf
  for {set i 0} {$i <= [llength $groups]} {incr i} {
    if {abs($count - $half) < $best} {
      set best [expr {abs($count - $half)}]
      set split $i
    }
    incr count [llength [lindex $groups $i 3]]
  }
  set here [buffer_location [dict get $heads $chain]]
  lassign [sweep [lrange $groups 0 [expr {$split - 1}]] $here up] west here
  lassign [sweep [lrange $groups $split end] $here down] east here
  dict set chains $chain [concat $west $east]
}

# chain 8 from its scan_in buffer, nearest group first
set here [buffer_location [dict get $heads 8]]
dict set chains 8 [lindex [sweep [leaf_groups [dict get $members 8]] $here any] 0]

set lengths [lmap chain {0 1 2 3 4 5 6 7} {llength [dict get $chains $chain]}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 16} {
  utl::error FLW 954 "Chains 0 to 7 differ by more than 16 flops: $lengths."
}

# stitching
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set breaks 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [output_net [dict get $heads $chain]]
  set leaf ""
  foreach inst [dict get $chains $chain] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {[leaf_of $inst] ne $leaf} {
      incr breaks
      set leaf [leaf_of $inst]
    }
    puts $chain_file "$chain [string map {\\ {}} [$inst getName]]"
  }
  set input [[dict get $tails $chain] findITerm A]
  $input disconnect
  $input connect $previous
}
close $chain_file

# buffers left without a load on the old shift paths
set passed [lsort -unique $passed]
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach buffer $passed {
    set net [output_net $buffer]
    set loads 0
    if {$net ne "NULL"} {
      incr loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads} {
      lappend kept $buffer
      continue
    }
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
  set passed [lsort -unique $kept]
}
utl::info FLW 955 "Stitched chains of [join [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}] {, }] scan flops again by clock leaf, with $breaks leaf changes; removed $removed buffers."
