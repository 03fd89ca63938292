source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/netlist.tcl
read_db $::env(MU_ECO_BASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# joins of the change
# spread_accept takes the accept fanout in place of mimo_accept. The field reads back at
# bits 15:12 of the PACK_CFG response, whose next-state cones come from the reference.
set accept_net u_packer.mimo_accept
set spread_net u_packer.spread_accept
set response_register u_cfg_regs.host_resp_rdata
set field_lsb 12
set field_width 4
set prefix mcs_spread

# nets that the base keeps for the join; the reference netlist has a few kept nets of its own
set join_nets {u_packer.mimo_accept u_packer.start u_cfg_regs.threshold_load u_cfg_regs.pack_cfg_selected}

proc sequential {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)} $master_name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc fail {message} {
  utl::error FLW 960 $message
}

# pin directions, from the kit's masters
set directions {}
proc is_output {master_name pin} {
  global directions db
  if {![dict exists $directions $master_name $pin]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || [$master findMTerm $pin] eq "NULL"} {
      fail "The reference netlist's $master_name/$pin is not in the kit."
    }
    dict set directions $master_name $pin [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}]
  }
  return [dict get $directions $master_name $pin]
}

# base as read
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {[sequential [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# reference netlist
set reference [read_netlist $::env(MU_ECO_NETLIST)]
set ref_cells [dict get $reference cells]
set ref_pins [dict get $reference pins]
set ref_kept [dict get $reference kept]
set ref_driver {}
dict for {cell master_name} $ref_cells {
  foreach {pin net} [dict get $ref_pins $cell] {
    if {[is_output $master_name $pin]} {
      dict set ref_driver $net [list $cell $pin]
    }
  }
}
utl::info FLW 961 "Read [dict size $ref_cells] cells of the reference netlist."

# new registers
# A register whose name Yosys made up (_123_) can't be matched by name, so only named ones
# count as new.
set new_registers {}
dict for {cell master_name} $ref_cells {
  if {[sequential $master_name] && ![regexp {^_[0-9]+_$} $cell] && [$block findInst $cell] eq "NULL"} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} $master_name]} {
      fail "New register $cell is a $master_name, which has no scan twin here."
    }
    lappend new_registers $cell
  }
}
utl::info FLW 962 "[llength $new_registers] new registers: [join [lmap cell $new_registers {plain $cell}] {, }]."

# fan-in cones
# The cones of the new registers and of the new kept nets are walked back to registers, kept
# nets of the base and input ports. Buffers are passed through.
set seeds {}
foreach cell $new_registers {
  foreach {pin net} [dict get $ref_pins $cell] {
    if {$pin ni {CLK QN}} {
      lappend seeds $net
    }
  }
}
foreach net $ref_kept {
  if {[$block findNet $net] eq "NULL"} {
    lappend seeds $net
  }
}

# The response bits take their whole next-state cones from the reference. An OR of the field
# under pack_cfg_selected is right in every reachable state, but the two syntheses decode the
# host state register apart on its unused codes, where the register-by-register proof then
# finds the OR different.
set rebuilt {}
for {set bit $field_lsb} {$bit < $field_lsb + $field_width} {incr bit} {
  set found ""
  dict for {cell master_name} $ref_cells {
    if {[string first "$response_register\[$bit\]\$" [plain $cell]] == 0} {
      set found $cell
    }
  }
  if {$found eq "" || [$block findInst $found] eq "NULL"} {
    fail "No register $response_register\[$bit\] in the reference netlist and the base."
  }
  lappend rebuilt $found
  lappend seeds [dict get [dict get $ref_pins $found] D]
}
set copied {}
set alias {}
set boundary {}
set seen {}
while {[llength $seeds]} {
  set seeds [lassign $seeds net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  if {$net in $ref_kept && [$block findNet $net] ne "NULL"} {
    dict set boundary $net [$block findNet $net]
    continue
  }
  if {![dict exists $ref_driver $net]} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      fail "Net $net of the reference netlist has no driver and is no input of the base."
    }
    # An input's port buffer, with any hold buffer ahead of it, stands for the port, so that
    # new loads never hang on the port net itself.
    set base_net [$bterm getNet]
    while 1 {
      set loads [lmap iterm [$base_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      set port_buffer [[lindex $loads 0] getInst]
      set buffer_master [[$port_buffer getMaster] getName]
      if {![string match BUF* $buffer_master] && ![string match HB* $buffer_master]} {
        break
      }
      foreach iterm [$port_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          set base_net [$iterm getNet]
        }
      }
      if {[llength [$base_net getBTerms]]} {
        break
      }
    }
    dict set boundary $net $base_net
    continue
  }
  lassign [dict get $ref_driver $net] cell pin
  set master_name [dict get $ref_cells $cell]
  if {[sequential $master_name]} {
    if {$cell in $new_registers} {
      continue
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      fail "Register $cell of the reference netlist is not in the base."
    }
    set base_net [[$inst findITerm $pin] getNet]
    if {$base_net eq "NULL"} {
      fail "Pin $cell/$pin of the base is not connected."
    }
    dict set boundary $net $base_net
    continue
  }
  if {[string match BUF* $master_name] && $net ni $ref_kept} {
    set input [dict get [dict get $ref_pins $cell] A]
    dict set alias $net $input
    lappend seeds $input
    continue
  }
  dict set copied $cell $master_name
  foreach {pin input} [dict get $ref_pins $cell] {
    if {![is_output $master_name $pin]} {
      lappend seeds $input
    }
  }
}
foreach net $join_nets {
  if {[$block findNet $net] eq "NULL"} {
    utl::warn FLW 976 "Join net $net is not in the base, so the patch rebuilds it from registers and ports."
  }
}
utl::info FLW 963 "Cones: [dict size $copied] gates to copy, [dict size $boundary] nets joined to the base."

# new nets and cells
proc new_name {name {kind ""}} {
  global prefix
  return ${prefix}_${kind}[string trim [regsub -all {[^A-Za-z0-9]+} [plain $name] _] _]
}
proc resolve {net} {
  global alias
  while {[dict exists $alias $net]} {
    set net [dict get $alias $net]
  }
  return $net
}
set new_nets {}
proc mapped {net} {
  global boundary new_nets block ref_kept
  set net [resolve $net]
  if {[dict exists $boundary $net]} {
    return [dict get $boundary $net]
  }
  if {![dict exists $new_nets $net]} {
    set name [expr {$net in $ref_kept ? $net : [new_name $net net_]}]
    if {[$block findNet $name] ne "NULL"} {
      fail "Net $name is in the base already."
    }
    dict set new_nets $net [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $net]
}

set new_insts {}
dict for {cell master_name} $copied {
  set name [new_name $cell]
  if {[$block findInst $name] ne "NULL"} {
    fail "Instance $name is in the base already."
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net} [dict get $ref_pins $cell] {
    [$inst findITerm $pin] connect [mapped $net]
  }
  lappend new_insts $inst
}

# new registers as scan flops, as the base's swap makes them
set new_flops {}
foreach cell $new_registers {
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} [dict get $ref_cells $cell] -> drive vt
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $cell]
  foreach {pin net} [dict get $ref_pins $cell] {
    if {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [mapped $net]
    }
  }
  lappend new_insts $inst
  lappend new_flops $inst
}

# accept join
set accept [$block findNet $accept_net]
set spread [$block findNet $spread_net]
if {$accept eq "NULL" || $spread eq "NULL"} {
  fail "No $accept_net in the base or no $spread_net in the patch."
}
set moved_loads 0
foreach iterm [$accept getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $new_insts} {
    $iterm disconnect
    $iterm connect $spread
    incr moved_loads
  }
}
utl::info FLW 964 "Moved $moved_loads loads from $accept_net to $spread_net."

# response bits
set response_drivers {}
foreach cell $rebuilt {
  set response [$block findInst $cell]
  lappend response_drivers [driver_of [[$response findITerm D] getNet]]
  [$response findITerm D] disconnect
  [$response findITerm D] connect [mapped [dict get [dict get $ref_pins $cell] D]]
}

# dead gates
# Only the new cells and the drivers of nets that lost loads can have become dead.
set candidates [concat $new_insts [driver_of $accept] $response_drivers]
set removed {}
set removed_boxes {}
while {[llength $candidates]} {
  set candidates [lassign $candidates inst]
  if {$inst eq "NULL" || [sequential [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1 || [$net getName] in $ref_kept} {
        set used 1
      }
    } else {
      lappend inputs $net
    }
  }
  if {$used} {
    continue
  }
  lappend removed [$inst getName]
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED}} {
    set box [$inst getBBox]
    lappend removed_boxes [list [$inst getOrient] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
  set candidates [lsearch -all -inline -not -exact $candidates $inst]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    lappend candidates [driver_of $net]
  }
}
utl::info FLW 965 "Swept [llength $removed] dead gates[expr {[llength $removed] ? ": [join $removed {, }]" : ""}]."
set new_set {}
foreach inst $new_insts {
  dict set new_set $inst 1
}

# placement near the logic
# Each new cell goes to the mean place of the cells that it connects to, over a few passes,
# since new cells also pull on each other. Nets of more than 24 pins are left out.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set position {}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_set $other_inst]} {
          if {![dict exists $position $other_inst]} {
            continue
          }
          lassign [dict get $position $other_inst] x y
        } else {
          lassign [center $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $position $inst]} {
    fail "New cell [$inst getName] connects to no placed cell."
  }
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# slew and load on the joined nets
# The reference netlist reads some base registers straight from their outputs, so a joined
# net can take many new loads that the base's repair never saw: in run 12 the three row
# registers of the packer each drove 64 new gates from one output (691 ps of slew, 25 ps of
# setup miss at the slow corner). The flow's repair of slew and capacitance runs here, with
# placement parasitics, on the nets whose pins changed and on the new cells alone: every
# other net and every base cell is held by dont-touch for it, so base cells keep their
# sizes. The buffers that it adds are new cells from here on.
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc [file rootname $::env(MU_ECO_BASE)].sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement

# The repair stops (RSZ-3006) when it would buffer before a held load, as a scan input of the
# next flop on the chain can be. The held loads of that net are released and the repair runs
# again. Its name is read from this session's log, because the error carries none.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {[catch {repair_design_helper} message]} {incr attempt} {
  set log [open $log_file]
  set text [read $log]
  close $log
  set names [regexp -all -inline {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $text]
  if {$attempt > 8 || ![llength $names]} {
    error $message
  }
  set net [$block findNet [lindex $names end]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [lsearch -exact $held_insts $inst] >= 0} {
      $inst setDoNotTouch 0
      utl::warn FLW 958 "[$inst getName] released for the repair of [$net getName] after RSZ-3006."
    }
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![dict exists $new_set $inst]} {
    lappend new_insts $inst
    dict set new_set $inst 1
    dict set position $inst [center $inst]
    incr repair_buffers
  }
}
utl::info FLW 959 "Repair of the joined nets added $repair_buffers cells."

# fill
# The fill cells go for legalization and come back afterwards where no new cell stands, so
# the rest of the layout keeps its cells and names.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
}
remove_fillers

# legalization of the new cells alone
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set displacement 0
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  lassign [center $inst] placed_x placed_y
  set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
utl::info FLW 966 [format "Placed %d new cells, at most %.1f um from their logic; %d base cells moved." \
  [llength $new_insts] [expr {$displacement / double($dbu)}] [llength $moved]]

# clock sources: the first clock gate above a clock pin, or the port
proc base_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return "gate [$driver getName]"
    }
    if {![string match BUF* $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
proc reference_clock_source {net} {
  global ref_driver ref_cells ref_pins reference
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![dict exists $ref_driver $net]} {
      return [expr {[dict exists $reference ports $net] ? "port $net" : ""}]
    }
    lassign [dict get $ref_driver $net] cell pin
    set master_name [dict get $ref_cells $cell]
    if {[string match ICG* $master_name]} {
      return "gate $cell"
    }
    if {![string match BUF* $master_name]} {
      return ""
    }
    set net [dict get [dict get $ref_pins $cell] A]
  }
  return ""
}
set leaf_source {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_source $net]} {
    dict set leaf_source $net [base_clock_source $net]
  }
}

# scan chains as stitched
# Each chain is traced from its scan_in through buffers to an SI pin, and on from each QN.
proc scan_next {net} {
  set flops {}
  set out 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        set out 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $out]
}
set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "No port scan_in\[$chain\]."
  }
  set net [$bterm getNet]
  set order {}
  while {1} {
    lassign [scan_next $net] flops out
    if {[llength $flops] > 1 || ([llength $flops] == 1) == $out} {
      fail "Chain $chain forks or ends twice after [llength $order] flops."
    }
    if {$out} {
      break
    }
    set inst [lindex $flops 0]
    if {$inst in $order} {
      fail "Chain $chain loops at [$inst getName]."
    }
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $chain $order
}

# new flops into the core chains
# Each flop goes between the two neighbours that lengthen a chain least, where the second is
# clocked from the same clock gate, or the same ungated branch, as the flop in the reference
# netlist. Of the chains that pass within 20 um of the best place, the shortest takes it, and
# no core chain may end up more than 16 flops longer than another.
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc core_spread {chains grown} {
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend lengths [expr {[llength [dict get $chains $chain]] + ($chain == $grown)}]
  }
  return [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
}
set added_to {}
set scan_after {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set added_to $chain 0
}
set reach [expr {20 * $dbu}]
foreach inst $new_flops {
  set source [reference_clock_source [dict get [dict get $ref_pins [$inst getName]] CLK]]
  if {$source eq ""} {
    fail "The clock of [$inst getName] in the reference netlist has no gate or port."
  }
  set options {}
  for {set chain 0} {$chain < 8} {incr chain} {
    if {[core_spread $chains $chain] > 16} {
      continue
    }
    set order [dict get $chains $chain]
    set best_cost inf
    set best_index -1
    for {set index 1} {$index < [llength $order]} {incr index} {
      set before [lindex $order [expr {$index - 1}]]
      set after [lindex $order $index]
      set after_clock [[$after findITerm CLK] getNet]
      if {![dict exists $leaf_source $after_clock] || [dict get $leaf_source $after_clock] ne $source} {
        continue
      }
      set cost [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_index $index
      }
    }
    if {$best_index > 0} {
      lappend options [list $chain $best_cost $best_index [llength $order]]
    }
  }
  if {![llength $options]} {
    fail "No core chain can take [$inst getName] within the balance of 16 flops."
  }
  set options [lsort -real -index 1 $options]
  set least [lindex $options 0 1]
  set choice [lindex $options 0]
  foreach option $options {
    lassign $option chain cost index length
    if {$cost <= $least + $reach && $length < [lindex $choice 3]} {
      set choice $option
    }
  }
  lassign $choice chain cost index
  set order [dict get $chains $chain]
  set after [lindex $order $index]
  set scan_input [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_input
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  dict set chains $chain [linsert $order $index $inst]
  dict set scan_after $inst $after
  dict incr added_to $chain
}
set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
utl::info FLW 968 "Chains of [join $lengths {, }] flops; new flops by chain: [join [dict values $added_to] {, }]."
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain order} $chains {
  foreach inst $order {
    puts $chain_file "$chain [plain [$inst getName]]"
  }
}
close $chain_file

# clock leaves
# A new flop joins the leaf of its chain successor, which hangs on the same clock gate, or the
# same ungated branch, as the new flop in the reference netlist. Its shift path into the
# successor then sees no skew, and the path from its predecessor keeps the hold buffers and
# skew that it had into the successor. The tree is left as built.
set clock_nets {}
foreach inst $new_flops {
  set leaf [[[dict get $scan_after $inst] findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  dict set clock_nets [$leaf getName] 1
}
utl::info FLW 967 "New flops joined [dict size $clock_nets] clock leaves: [join [dict keys $clock_nets] {, }]."

# fill back where no new cell stands
# The placer's own fill would renumber every fill cell, so the old ones come back and the
# gaps beside the new cells get fill cells of their own.
set fill_masters [lsort -integer -decreasing -index 0 [lmap name $::env(FILL_CELLS) {
  set master [$db findMaster $name]
  list [$master getWidth] $master
}]]
proc fill_free {x x_max y orient taken} {
  global block fill_masters gap_fill
  set free_from $x
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $x_max $x_max]]] {
    lassign $span taken_from taken_to
    set left [expr {min($taken_from, $x_max) - $free_from}]
    while {$left > 0} {
      set fitted 0
      foreach entry $fill_masters {
        lassign $entry width fill_master
        if {$width <= $left} {
          set inst [odb::dbInst_create $block $fill_master ECO_FILLER_[incr gap_fill]]
          $inst setOrient $orient
          $inst setLocation $free_from $y
          $inst setPlacementStatus PLACED
          set free_from [expr {$free_from + $width}]
          set left [expr {$left - $width}]
          set fitted 1
          break
        }
      }
      if {!$fitted} {
        fail "A gap of $left units at ($free_from, $y) takes no fill cell."
      }
    }
    set free_from [expr {max($free_from, $taken_to)}]
  }
}
set new_boxes [lmap inst $new_insts {$inst getBBox}]
set restored 0
set gap_fill 0
foreach filler $fillers {
  lassign $filler name master_name orient x y
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set taken {}
  foreach box $new_boxes {
    if {$x < [$box xMax] && [$box xMin] < $x_max && $y < [$box yMax] && [$box yMin] < $y_max} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $taken]} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  fill_free $x $x_max $y $orient $taken
}
# The sites of swept gates that no new cell took are filled too, or their rows' n-wells break
# into pieces without a tap (run 24).
foreach removed_box $removed_boxes {
  lassign $removed_box orient x x_max y y_max
  set taken {}
  foreach box $new_boxes {
    if {$x < [$box xMax] && [$box xMin] < $x_max && $y < [$box yMax] && [$box yMin] < $y_max} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  fill_free $x $x_max $y $orient $taken
}
check_placement
utl::info FLW 969 "[expr {[llength $fillers] - $restored}] fill cells gave way to new cells, $gap_fill fill cells added beside them."

# nets to reroute
# Wires go on every net whose pins changed, and on every net that crosses a new or moved
# cell on M1 to M3, where the router would otherwise find the old wire on a new pin.
set dirty {}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
    incr changed_nets
  }
}
set boxes [lmap inst [concat $new_insts $moved] {$inst getBBox}]
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $dirty [$net getName]]} {
    continue
  }
  set hit 0
  $path_iterator begin $wire
  while {!$hit && [$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set level [[[$shape getTechVia] getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level > 3} {
        continue
      }
      foreach box $boxes {
        if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] &&
            [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
  }
  if {$hit} {
    dict set dirty [$net getName] $net
    incr crossing
  }
}
set rerouted_clock 0
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr rerouted_clock
  }
}
utl::info FLW 970 "[dict size $dirty] nets rerouted: $changed_nets with changed pins, $crossing crossing new cells ($rerouted_clock clock nets)."
global_route -end_incremental

# summary
set added [llength $new_insts]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
utl::info FLW 975 "ECO: $added instances added, [llength $moved] moved, $resized resized, [llength $removed] removed, [dict size $dirty] nets rerouted."

# The detailed route runs in a session of its own (eco/route.tcl): in run 11 a route run again
# in this session after DRT-1231 stayed at 225 violations, and the same database routed in a
# new session ended at 0.
write_db $::env(RESULTS_DIR)/5_eco_patched.odb
file copy -force [file rootname $::env(MU_ECO_BASE)].sdc $::env(RESULTS_DIR)/5_eco_patched.sdc
