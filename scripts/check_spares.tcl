# CHECK_CASE names a Tcl file that alters the database before the checks, and CHECK_TIMING_CASE one
# that alters the timing after the constraints (tests/cases). The clock arrival of the packer's spare flops is
# measured on a routed database only, with its parasitics.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}
proc finish {} {
  global failures
  if {$failures} {
    puts "SPARES FAIL ($failures failed)"
    exit 1
  }
  puts "SPARES PASS"
  exit 0
}

source [file join [file dirname [info script]] .. flow spare_plan.tcl]
set max_distance 21.0
set min_share 1.5

# The packer's spare flops are held to the sign-off bar for port registers, 5% of the clk_core
# period from the mean arrival, because a metal-only change may bind them to port registers.
set offset_limit 55.6
set min_flops {packer {clk_core 12} cfg {clk_core 6} ahb {clk_ahb 1}}

# database
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(FLOW_RESULTS)/6_final.odb
}
if {![file readable $database]} {
  fail "database: cannot read $database"
  finish
}
read_db $database
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "database: $database"

proc plain {name} {
  return [string map {\\ {}} $name]
}
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} ||
    [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# spares by cluster and kind
set cluster_pattern {^spare_(r[0-9]+c[0-9]+|f[0-9]+|[a-z]+)_([a-z0-9]+)_([0-9]+)$}
set spares {}
set clusters {}
set inventory_faults 0
set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![string match spare_* $name]} {
    if {![$master isBlock] && [$inst isPlaced] && ![is_physical $master]} {
      incr cells
    }
    continue
  }
  if {![regexp $cluster_pattern $name -> cluster kind index] || ![dict exists $spare_masters $kind] ||
      !([regexp {^(r[0-9]+c[0-9]+|f[0-9]+)$} $cluster] || [dict exists $spare_change $cluster])} {
    incr inventory_faults
    fail "inventory: $name is not a spare name of the plan"
    continue
  }
  if {[$master getName] ne [dict get $spare_masters $kind]} {
    incr inventory_faults
    fail "inventory: $name is a [$master getName], not a [dict get $spare_masters $kind]"
  }
  if {![$inst isPlaced]} {
    incr inventory_faults
    fail "inventory: $name is not placed"
  }
  dict lappend spares $kind $inst
  if {![dict exists $clusters $cluster $kind]} {
    dict set clusters $cluster $kind {}
  }
  dict set clusters $cluster $kind [linsert [dict get $clusters $cluster $kind] end $inst]
}

# counts against the plan
set general 0
foreach cluster [dict keys $spare_change] {
  if {![dict exists $clusters $cluster]} {
    incr inventory_faults
    fail "inventory: change cluster $cluster is missing"
  }
}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  if {[dict exists $spare_change $cluster]} {
    set plan [dict get $spare_change $cluster]
  } else {
    set plan $spare_general
    incr general
  }
  dict set plan tiehi 1
  dict set plan tielo 1
  dict for {kind count} $plan {
    set found [expr {[dict exists $clusters $cluster $kind] ? [llength [dict get $clusters $cluster $kind]] : 0}]
    if {$found < $count} {
      incr inventory_faults
      fail "inventory: cluster $cluster holds $found $kind, the plan asks for $count"
    }
  }
}
if {$general == 0} {
  incr inventory_faults
  fail "inventory: no general cluster"
}
set kinds {}
foreach kind [dict keys $spare_masters] {
  lappend kinds "$kind [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]"
}
if {!$inventory_faults} {
  pass "inventory: $general general clusters and [join [dict keys $spare_change] {, }], each at least its planned set"
}
puts "  by kind: [join $kinds {, }]"
foreach cluster [dict keys $spare_change] {
  if {[dict exists $clusters $cluster]} {
    set contents {}
    foreach kind [dict keys $spare_masters] {
      if {[dict exists $clusters $cluster $kind]} {
        lappend contents "$kind [llength [dict get $clusters $cluster $kind]]"
      }
    }
    puts "  $cluster: [join $contents {, }]"
  }
}

# share of the placed cells
set total 0
dict for {kind list} $spares {
  incr total [llength $list]
}
set share [expr {100.0 * $total / max($cells, 1)}]
set line [format "%d spares, %.2f%% of %d placed standard cells (the denominator leaves out taps, end caps, fill, decaps, macros and the spares)" \
  $total $share $cells]
if {$share < $min_share} {
  fail "share: $line, below $min_share%"
} else {
  pass "share: $line"
}

# distance to the nearest cluster
set centres {}
dict for {cluster kinds} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {kind list} $kinds {
    foreach inst $list {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lappend centres [list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set distances {}
set worst -1.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [is_physical $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set nearest inf
  set nearest_cluster ""
  foreach entry $centres {
    lassign $entry cluster cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  lappend distances $nearest
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [list [plain [$inst getName]] $x $y $nearest_cluster]
  }
}
if {![llength $centres] || ![llength $distances]} {
  fail "distance: no cluster or no standard cell to measure"
} else {
  set distances [lsort -real $distances]
  set percentile [lindex $distances [expr {int(ceil(0.99 * [llength $distances])) - 1}]]
  lassign $worst_cell worst_name worst_x worst_y worst_cluster
  set line [format "largest %.2f um at %s (%.2f, %.2f) from cluster %s, 99th percentile %.2f um, over %d cells" \
    $worst $worst_name $worst_x $worst_y $worst_cluster $percentile [llength $distances]]
  if {$worst > $max_distance} {
    set over 0
    foreach distance $distances {
      if {$distance > $max_distance} {
        incr over
      }
    }
    fail "distance: $line; $over cells farther than $max_distance um"
  } else {
    pass "distance: $line"
  }
}

# connections
# A tie net of the right kind must come from a tie cell of the same cluster.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc on_tie {net cluster kind} {
  if {$net eq "NULL" || ![regexp "^spare_${cluster}_${kind}_net_\[0-9\]+\$" [$net getName]]} {
    return 0
  }
  set tie [driver $net]
  return [expr {$tie ne "NULL" && [regexp "^spare_${cluster}_${kind}_\[0-9\]+\$" [$tie getName]]}]
}

# Follows a net up through single-input cells whose masters match allowed, and gives the input
# port it reaches, or what stopped it.
proc port_above {net allowed} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" "an open pin"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] ""]
      }
    }
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return [list "" "undriven net [$net getName]"]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list "" "clock gate [plain [$inst getName]]"]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set match 0
    foreach pattern $allowed {
      if {[string match $pattern $master]} {
        set match 1
      }
    }
    if {!$match || [llength $inputs] != 1} {
      return [list "" "[plain [$inst getName]] ($master)"]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" "more than 64 stages"]
}

set gate_faults 0
set flop_faults 0
set clocked {}
set flop_leaves {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  dict for {kind list} [dict get $clusters $cluster] {
    foreach inst $list {
      set name [$inst getName]
      if {$kind in {tiehi tielo}} {
        set output [$inst findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]]
        if {![$inst isDoNotTouch]} {
          incr gate_faults
          fail "connections: tie cell $name is not dont-touch"
        }
        if {$output eq "NULL" || ![on_tie [$output getNet] $cluster $kind]} {
          incr gate_faults
          fail "connections: tie cell $name does not drive a $kind net of cluster $cluster"
        }
        continue
      }

      if {$kind ne "flop"} {
        set tie [expr {$kind in $spare_tie_high ? "tiehi" : "tielo"}]
        if {![$inst isDoNotTouch]} {
          incr gate_faults
          fail "connections: $name is not dont-touch"
        }
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && ![on_tie $net $cluster $tie]} {
            incr gate_faults
            set on [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]
            fail "connections: $name/$pin is $on, not on a $tie net of cluster $cluster"
          } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads} {
              incr gate_faults
              fail "connections: $name/$pin drives [expr {$loads == 1 ? "a load" : "$loads loads"}] on [$net getName]"
            }
          }
        }
        continue
      }

      # spare flops
      set faults 0
      if {[$inst isDoNotTouch]} {
        incr faults
        fail "connections: flop $name is dont-touch, so the tree builder would skip it"
      }
      if {![on_tie [[$inst findITerm D] getNet] $cluster tielo]} {
        incr faults
        fail "connections: flop $name/D is not on a tielo net of cluster $cluster"
      }
      lassign [port_above [[$inst findITerm SE] getNet] {BUF* HB*}] port stop
      if {$port ne "scan_en"} {
        incr faults
        fail "connections: flop $name/SE does not reach scan_en through buffers ($stop)"
      }
      set expected [expr {$cluster eq "ahb" ? "clk_ahb" : "clk_core"}]
      set clock_net [[$inst findITerm CLK] getNet]
      lassign [port_above $clock_net {BUF* INV* CKINV*}] port stop
      if {$port ne $expected} {
        incr faults
        set reached [expr {$port eq "" ? "stops at $stop" : "reaches $port"}]
        fail "connections: flop $name/CLK $reached, not $expected through clock buffers"
      } else {
        dict lappend clocked $cluster $expected
        dict set flop_leaves $name [$clock_net getName]
      }
      set scan_in [[$inst findITerm SI] getNet]
      set own [[$inst findITerm QN] getNet]
      if {$scan_in eq "NULL" || [driver $scan_in] eq "NULL"} {
        incr faults
        fail "connections: flop $name/SI is not driven, so the flop is on no chain"
      } elseif {$scan_in eq $own} {
        incr faults
        fail "connections: flop $name/SI is driven by its own QN, so the flop is on no chain"
      }
      incr flop_faults $faults
    }
  }
}
set gate_count [expr {$total - ([dict exists $spares flop] ? [llength [dict get $spares flop]] : 0)}]
if {$gate_count == 0} {
  fail "connections: no spare gate to check"
} elseif {!$gate_faults} {
  pass "connections: every spare gate dont-touch, inputs on its own cluster's tie nets, outputs open"
}
dict for {cluster entry} $min_flops {
  lassign $entry clock count
  set found [expr {[dict exists $clocked $cluster] ? [llength [lsearch -all [dict get $clocked $cluster] $clock]] : 0}]
  if {$found < $count} {
    fail "connections: cluster $cluster has $found spare flops on an ungated $clock branch, at least $count needed"
  } else {
    pass "connections: cluster $cluster has $found spare flops on an ungated $clock branch"
  }
}
set flop_count [expr {[dict exists $spares flop] ? [llength [dict get $spares flop]] : 0}]
if {$flop_count == 0} {
  fail "connections: no spare flop to check"
} elseif {!$flop_faults} {
  pass "connections: $flop_count spare flops free of dont-touch, D tied low, SE on scan_en, on an ungated clock, on a chain"
}

# clock arrival of the packer's spare flops, routed database only
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "skip clock arrival: $database is not routed and has no extracted parasitics, so the packer flops' offsets are left to the routed database"
  finish
}

foreach name {CHECK_SPEF CHECK_SDC CHECK_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "clock arrival: $name is not set for the routed database"
    finish
  }
}
set timing_case ""
if {[info exists ::env(CHECK_TIMING_CASE)] && $::env(CHECK_TIMING_CASE) ne ""} {
  set timing_case $::env(CHECK_TIMING_CASE)
}
foreach file [concat [list $::env(CHECK_SPEF) $::env(CHECK_SDC)] $timing_case $::env(CHECK_LIBS)] {
  if {![file readable $file]} {
    fail "clock arrival: cannot read $file"
    finish
  }
}
if {[catch {
  foreach file $::env(CHECK_LIBS) {
    read_liberty $file
  }
  read_sdc $::env(CHECK_SDC)
  if {$timing_case ne ""} {
    source $timing_case
  }
  read_spef $::env(CHECK_SPEF)
} message]} {
  fail "clock arrival: $message"
  finish
}
set_propagated_clock [all_clocks]

# every driver on the packer flops' clock paths annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated {}
foreach line $annotation {
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  } elseif {[string trim $line] ne "" && ![regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} {
    fail "clock arrival: unparsed line in the parasitic annotation report: $line"
  }
}
set packer_flops [expr {[dict exists $clusters packer flop] ? [dict get $clusters packer flop] : {}}]
foreach inst [lsort -dictionary [lmap inst $packer_flops {$inst getName}]] {
  set net [[[$block findInst $inst] findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    if {$driver ne "NULL"} {
      lappend pins "[plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]"
    }
    foreach pin $pins {
      if {[dict exists $unannotated $pin]} {
        fail "clock arrival: no parasitics for the net driven by $pin, on the clock of $inst"
      }
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Each register's arrival is the mean of its early and late arrival of the active edge.
proc arrival_ps {pin inst} {
  set edge [expr {[string match DFFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  return [expr {[sta::time_ui_sta [expr {($late + $early) / 2.0}]] * 1e12}]
}
set period_ps [expr {[sta::time_ui_sta [get_property [get_clocks clk_core] period]] * 1e12}]
set sum 0.0
set count 0
set packer_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [arrival_ps $pin $inst]
  set sum [expr {$sum + $arrival}]
  incr count
  if {[string match spare_packer_flop_* [$inst getName]]} {
    lappend packer_pins [list [$inst getName] $arrival]
  }
}
if {$count == 0} {
  fail "clock arrival: no register on clk_core"
  finish
}
set mean [expr {$sum / $count}]
puts [format "clock arrival: slow corner, mean %.1f ps over %d clk_core registers (period %.0f ps), limit %.1f ps" \
  $mean $count $period_ps $offset_limit]
if {![llength $packer_pins]} {
  fail "clock arrival: no packer spare flop among the clk_core registers"
}
set worst 0.0
foreach entry [lsort -dictionary -index 0 $packer_pins] {
  lassign $entry name arrival
  set offset [expr {$arrival - $mean}]
  set worst [expr {max($worst, abs($offset))}]
  set leaf [expr {[dict exists $flop_leaves $name] ? [dict get $flop_leaves $name] : "-"}]
  puts [format "  %-24s %+7.1f ps  leaf %s" $name $offset $leaf]
  if {abs($offset) > $offset_limit} {
    fail [format "clock arrival: %s is %+.1f ps from the mean, beyond %.1f ps" $name $offset $offset_limit]
  }
}
if {[llength $packer_pins] && $worst <= $offset_limit} {
  pass [format "clock arrival: %d packer spare flops within %.1f ps of the mean (largest %.1f ps)" \
    [llength $packer_pins] $offset_limit $worst]
}
finish
