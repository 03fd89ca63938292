# a placed database whose chains 0 to 7 are 17 or 18 flops apart: the last flops of a longest
# chain move to the end of a shortest one, and moves change the spread by two
set block [ord::get_db_block]
proc next_flop {net} {
  set level [list $net]
  while {[llength $level]} {
    set next_level {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next_level [[$inst findITerm Y] getNet]
        }
      }
    }
    set level $next_level
  }
  return NULL
}
proc chain_flops {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set inst [next_flop $net]] ne "NULL"} {
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}
proc out_buffer {block chain} {
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [list $chain [llength [chain_flops $block $chain]]]
}
set chains [lsort -integer -index 1 $chains]
lassign [lindex $chains 0] short short_length
lassign [lindex $chains end] long long_length
set moved [expr {(18 + $long_length - $short_length) / 2}]
if {$short_length - $long_length + 2 * $moved ni {17 18}} {
  error "chains of $short_length and $long_length flops give no spread of 17 or 18"
}

set long_flops [chain_flops $block $long]
set short_flops [chain_flops $block $short]
set first [expr {[llength $long_flops] - $moved}]
set long_out [[out_buffer $block $long] findITerm A]
set short_out [[out_buffer $block $short] findITerm A]
$long_out disconnect
$long_out connect [[[lindex $long_flops [expr {$first - 1}]] findITerm QN] getNet]
set si [[lindex $long_flops $first] findITerm SI]
$si disconnect
$si connect [[[lindex $short_flops end] findITerm QN] getNet]
$short_out disconnect
$short_out connect [[[lindex $long_flops end] findITerm QN] getNet]
