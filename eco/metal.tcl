source [file dirname [info script]]/netlist.tcl
read_db $::env(MU_METAL_BASE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  utl::error FLW 1000 $message
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a register by its name as the netlist prints it, up to the cell type that synthesis appends
proc find_register {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match *DFF* $master] || [string match SDF* $master]) &&
        [string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers are named $prefix."
  }
  return [lindex $found 0]
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin has no net."
  }
  return $net
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "The base has no net $name."
  }
  return $net
}

# instance driving a net, NULL for none
proc driver_of {net} {
  set iterm [$net getFirstOutput]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

# the net behind a chain of buffers
proc root_net {net} {
  while {[set driver [driver_of $net]] ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [net_of $driver A]
  }
  return $net
}

# highest routing layer of a net's wires, 0 for none
proc top_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $top
}

# A signal joins at the nearest of its net and the buffered copies of it whose wires stay on
# M1 to M4, because a net with wires above M4 would change those masks when it is routed again.
# Where every such copy has a wire above M4, the signal joins at the nearest inverted copy (an
# inverter's output on the net or on a buffered copy) whose wires stay on M1 to M4, through a
# spare inverter that the patch gains. On run 21's base the candidate's MCS bit 0 left its
# register with one wire on M5, and its inverter's output stayed on M1 to M4.
# Returns the net and 1 where it is inverted.
proc low_copy {net cluster_point} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend copies [net_of $inst Y]
      }
    }
  }
  set inverted {}
  foreach copy $copies {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        lappend inverted [net_of $inst Y]
      }
    }
  }
  lassign $cluster_point x y
  foreach polarity {0 1} candidates [list $copies $inverted] {
    set best NULL
    set best_distance inf
    foreach copy $candidates {
      if {[top_layer $copy] > 4} {
        continue
      }
      set distance 0
      set driving [$copy getFirstOutput]
      if {$driving ne "NULL"} {
        lassign [center [$driving getInst]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      }
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      return [list $best $polarity]
    }
  }
  fail "[$net getName], its buffered copies and their inverted copies all have wires above M4."
}

# core reset
# The reset synchronizer's last stage feeds an AO21 that gives core_rst (scan_mode selects
# the pin) and an AOI21 that gives its complement. The patch takes the AO21's output.
set reset_stage [find_register {u_core_reset.stage2_q$}]
# The handshake gate has an AO21 of its own on the same stage, with another B input, so the
# AO21 is the one whose inputs its complement shares.
set ao21s {}
set complement_b {}
foreach iterm [[net_of $reset_stage QN] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  switch -glob [[$inst getMaster] getName] {
    AO21x* { lappend ao21s $inst }
    AOI21x* { lappend complement_b [net_of $inst B] }
  }
}
set reset_net NULL
foreach inst $ao21s {
  if {[net_of $inst B] in $complement_b} {
    set reset_net [net_of $inst Y]
  }
}
if {$reset_net eq "NULL"} {
  fail "No AO21 behind the core reset synchronizer shares its inputs with an AOI21."
}

# joins to the base
# Base registers are read at QN, so the patch takes them inverted. Synthesis names a register
# after the output it drives (held_wdata_q is rate_access_wdata). The read-back register's
# bits 15:12 get new D nets, and the accept fanout moves to the gated accept.
set joins [dict create \
  rst $reset_net \
  threshold_load [named_net u_cfg_regs.threshold_load] \
  start [named_net u_packer.start] \
  mimo_accept [named_net u_packer.mimo_accept] \
  decide_valid_n [net_of [find_register {u_packer.decide_valid_q$}] QN] \
  mode_n [net_of [find_register {u_packer.mode_q$}] QN]]
# The read-back takes the kept select and the response register's hold term, the net that is
# ANDed with the register's own QN in its D logic: a pair of the D gate itself (AOI21, AOI211),
# or a NAND2 that feeds it (an OA211 D gate). Synthesis has given both forms.
dict set joins pack_cfg_selected [named_net u_cfg_regs.pack_cfg_selected]
set register [find_register "u_cfg_regs.host_resp_rdata\[12\]\$"]
set own [root_net [net_of $register QN]]
set gate [driver_of [net_of $register D]]
if {$gate eq "NULL"} {
  fail "The D input of [$register getName] has no driver."
}
set candidates [list $gate]
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [driver_of [$iterm getNet]] ne "NULL"} {
    lappend candidates [driver_of [$iterm getNet]]
  }
}
set hold_net NULL
foreach candidate $candidates {
  set pairs {}
  switch -glob [[$candidate getMaster] getName] {
    AOI21x* - AOI211x* { set pairs {{A1 A2}} }
    NAND2x* { set pairs {{A B}} }
  }
  foreach pair $pairs {
    lassign $pair first second
    if {[root_net [net_of $candidate $first]] eq $own} {
      set hold_net [net_of $candidate $second]
    } elseif {[root_net [net_of $candidate $second]] eq $own} {
      set hold_net [net_of $candidate $first]
    }
  }
}
if {$hold_net eq "NULL"} {
  fail "The D logic of [$register getName] holds it through no AND with its own QN."
}
# the other bits' D gates take the same hold term
for {set bit 13} {$bit < 16} {incr bit} {
  set register [find_register "u_cfg_regs.host_resp_rdata\[$bit\]\$"]
  set gate [driver_of [net_of $register D]]
  set inputs [lmap iterm [$gate getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [root_net [$iterm getNet]] : [continue]}
  }]
  if {[root_net $hold_net] ni $inputs} {
    fail "The D gate of [$register getName] does not take the hold term [$hold_net getName]."
  }
}
dict set joins hold $hold_net
set readback {}
for {set bit 0} {$bit < 4} {incr bit} {
  set field_bit [expr {12 + $bit}]
  dict set joins "wdata_n\[$bit\]" [net_of [find_register "u_cfg_regs.rate_access_wdata\[$field_bit\]\$"] QN]
  dict set joins "mcs_n\[$bit\]" [net_of [find_register "u_packer.cand_q\[[expr {6 + $bit}]\]\$"] QN]
  set register [find_register "u_cfg_regs.host_resp_rdata\[$field_bit\]\$"]
  dict set joins "rdata_base\[$bit\]" [net_of $register D]
  dict set readback "rdata\[$bit\]" $register
}

# patch netlist
set lean [read_netlist $::env(MU_METAL_NETLIST)]
set cells [dict get $lean cells]
set pins [dict get $lean pins]
dict for {port direction} [dict get $lean ports] {
  if {$direction eq "input" && $port ne "clk" && ![dict exists $joins $port]} {
    fail "Patch input $port has no join."
  }
}

# drivers and loads of each patch net
set driver {}
set loads {}
dict for {cell master} $cells {
  set mastered [$db findMaster $master]
  if {$mastered eq "NULL"} {
    fail "Patch cell $cell is a $master, which the kit lacks."
  }
  foreach {pin net} [dict get $pins $cell] {
    if {[[$mastered findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set driver $net $cell
    } else {
      dict lappend loads $net [list $cell $pin]
    }
  }
}

# side of each cell
# Flops of the field and every gate in the cone of the field or of the read-back sit at
# cfg_regs. The rest, the span copy, the group minimum and the accept gate, sit at the packer.
set side {}
proc cone {net} {
  global driver cells pins side
  if {![dict exists $driver $net]} {
    return
  }
  set cell [dict get $driver $net]
  if {[dict exists $side $cell]} {
    return
  }
  dict set side $cell cfg
  if {[string match DFF* [dict get $cells $cell]]} {
    return
  }
  foreach {pin input} [dict get $pins $cell] {
    if {$input ne $net} {
      cone $input
    }
  }
}
dict for {cell master} $cells {
  if {[string match field_q* $cell]} {
    dict set side $cell cfg
    foreach {pin net} [dict get $pins $cell] {
      if {$pin eq "D"} {
        cone $net
      }
    }
  }
}
dict for {port -} $readback {
  cone $port
}
dict for {cell master} $cells {
  if {![dict exists $side $cell]} {
    dict set side $cell packer
  }
}


# free spares by cluster and kind
source [file join [file dirname [info script]] .. flow spare_plan.tcl]
set kind_of {}
foreach {kind master} $spare_masters {
  dict set kind_of $master $kind
}
dict set kind_of DFFHQNx1_ASAP7_75t_L flop
# Spares named in MU_METAL_EXCLUDE are left out, where a route of the changed nets could not
# reach one of their pins without a violation.
set excluded [expr {[info exists ::env(MU_METAL_EXCLUDE)] ? $::env(MU_METAL_EXCLUDE) : ""}]
# A spare's output pin was never reached in the base, since outputs are left open. Where the
# power grid's via stack from M2 to M5 lands its M3 pad beside that pin, the scratch route met
# its pad and could not clear it (run on run 17's base: a short at spare_packer_oai21_6/Y after
# 20 iterations), so such spares are left out.
set pad_margin [expr {[$block getDbUnitsPerMicron] / 5}]
set pad_bucket [expr {[$block getDbUnitsPerMicron]}]
set pads {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      foreach box [[$sbox getBlockVia] getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M3"} {
          set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          dict lappend pads [expr {$x / $pad_bucket}],[expr {$y / $pad_bucket}] $rect
        }
      }
    }
  }
}
proc output_by_pad {inst} {
  global pads pad_margin pad_bucket
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x1 [expr {[$box xMin] - $pad_margin}]
    set y1 [expr {[$box yMin] - $pad_margin}]
    set x2 [expr {[$box xMax] + $pad_margin}]
    set y2 [expr {[$box yMax] + $pad_margin}]
    for {set i [expr {$x1 / $pad_bucket - 1}]} {$i <= $x2 / $pad_bucket + 1} {incr i} {
      for {set j [expr {$y1 / $pad_bucket - 1}]} {$j <= $y2 / $pad_bucket + 1} {incr j} {
        if {![dict exists $pads $i,$j]} {
          continue
        }
        foreach rect [dict get $pads $i,$j] {
          lassign $rect px1 py1 px2 py2
          if {$px1 < $x2 && $px2 > $x1 && $py1 < $y2 && $py2 > $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}
if {![dict size $pads]} {
  fail "The base's power grid has no via with an M3 pad."
}
# A bound spare's inputs leave their tie net, which is then routed again; a tie net with wires
# above M4 would lose them and change those masks (run 22: two of the packer cluster's tie-low
# nets reach M5, and the splice stopped), so the spares on such a net are left out too.
proc on_high_tie {inst} {
  global tie_top
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![regexp {_tie(hi|lo)_} [$net getName]]} {
      continue
    }
    if {![info exists tie_top([$net getName])]} {
      set tie_top([$net getName]) [top_layer $net]
    }
    if {$tie_top([$net getName]) > 4} {
      return 1
    }
  }
  return 0
}
# A bound spare's output net gains loads and is routed again whole, so a spare flop whose scan
# link the base routed above M4 is left out as well (run 24: spare_packer_flop_1_qn).
proc on_high_output {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [top_layer $net] > 4} {
      return 1
    }
  }
  return 0
}
set free {}
set by_pad {}
set by_tie {}
set by_output {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $excluded} {
    continue
  }
  if {[string match spare_* [$inst getName]] && ![regexp {_tie(hi|lo)_} [$inst getName]] && [output_by_pad $inst]} {
    lappend by_pad [$inst getName]
    continue
  }
  if {[string match spare_* [$inst getName]] && ![regexp {_tie(hi|lo)_} [$inst getName]] && [on_high_tie $inst]} {
    lappend by_tie [$inst getName]
    continue
  }
  if {[string match spare_* [$inst getName]] && ![regexp {_tie(hi|lo)_} [$inst getName]] && [on_high_output $inst]} {
    lappend by_output [$inst getName]
    continue
  }
  if {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] && $kind ni {tiehi tielo}} {
    dict lappend free $kind [list $cluster $inst]
  }
}
utl::info FLW 1010 "[llength $by_pad] spares left out, their output pin within 0.2 um of a grid via's M3 pad: [lsort $by_pad]"
utl::info FLW 1011 "[llength $by_tie] spares left out, an input on a tie net with wires above M4: [lsort $by_tie]"
utl::info FLW 1013 "[llength $by_output] spares left out, an output net with wires above M4: [lsort $by_output]"
set cluster_center {}
foreach {cluster} {packer cfg} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_* [$inst getName]]} {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} {
    fail "The base has no spare cluster $cluster."
  }
  dict set cluster_center $cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# joins kept on M1 to M4
# The accept net and the read-back D nets are rewired, not only read, so they are taken as
# they are.
dict for {port net} $joins {
  if {$port eq "mimo_accept" || [string match rdata_base* $port]} {
    if {[top_layer $net] > 4} {
      fail "Join net [$net getName] has wires above M4."
    }
    continue
  }
  set cluster [expr {$port in {start decide_valid_n mode_n} || [string match mcs_n* $port] ? "packer" : "cfg"}]
  lassign [low_copy $net [dict get $cluster_center $cluster]] copy inverted
  if {$inverted} {
    # the port's net is driven by a new inverter of the patch, whose input joins the copy
    set cell "join_inv_[string map {[ _ ] {}} $port]"
    set input "inverted_$port"
    dict set cells $cell [dict get $spare_masters inv]
    dict set pins $cell [list A $input Y $port]
    dict set driver $port $cell
    dict lappend loads $input [list $cell A]
    dict set side $cell $cluster
    dict unset joins $port
    dict set joins $input $copy
    utl::info FLW 1005 "$port joins at [$copy getName], an inverted copy of [$net getName], through the patch's inverter $cell: every copy at its own polarity has a wire above M4."
    continue
  }
  if {$copy ne $net} {
    utl::info FLW 1004 "$port joins at [$copy getName], a buffered copy of [$net getName]."
  }
  dict set joins $port $copy
}

# joins of many loads
# A join port with more than four loads in the patch joins through a spare buffer, which is
# then the one new load on the base net. On run 24's base the round start's twelve loads hung
# on the base inverter that drives u_packer.start (fanout 2 to 14, 139 ps of slew at the slow
# corner) and took 63 ps from the list pointer's path from tfb_req_valid, the loop check's worst.
set join_fanout 4
foreach port [dict keys $joins] {
  if {$port eq "mimo_accept" || [string match rdata_base* $port] || ![dict exists $loads $port]} {
    continue
  }
  if {[llength [dict get $loads $port]] <= $join_fanout} {
    continue
  }
  set cluster [expr {$port in {start decide_valid_n mode_n} || [string match mcs_n* $port] ? "packer" : "cfg"}]
  set cell "join_buf_[string map {[ _ ] {}} $port]"
  set input "buffered_$port"
  dict set cells $cell [dict get $spare_masters buf]
  dict set pins $cell [list A $input Y $port]
  dict set driver $port $cell
  dict set loads $input [list [list $cell A]]
  dict set side $cell $cluster
  set copy [dict get $joins $port]
  dict unset joins $port
  dict set joins $input $copy
  utl::info FLW 1009 "$port joins at [$copy getName] through the patch's buffer $cell for [llength [dict get $loads $port]] loads."
}

# nearest free spare of a kind, in the cell's own change cluster first
# Span copy and group minimum are port registers, so they take only the packer cluster's
# flops, which the tree step placed as port registers.
proc bind {cell x y} {
  global free side kind_of cells
  set kind [dict get $kind_of [dict get $cells $cell]]
  set own [dict get $side $cell]
  set best {}
  foreach pass {own general} {
    set best_distance inf
    set index 0
    foreach entry [dict get $free $kind] {
      lassign $entry cluster inst
      if {($pass eq "own") == ($cluster eq $own)} {
        lassign [center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
          set best [list $index $inst]
          set best_distance $distance
        }
      }
      incr index
    }
    if {[llength $best] || ($kind eq "flop" && $own eq "packer")} {
      break
    }
  }
  if {![llength $best]} {
    fail "No free spare $kind for $cell."
  }
  lassign $best index inst
  dict set free $kind [lreplace [dict get $free $kind] $index $index]
  return $inst
}

# binding
# Flops first at their cluster's centre, then each gate once its inputs are placed, at the
# mean of the pins it joins.
set bound {}
set position {}
dict for {port net} $joins {
  set driving [$net getFirstOutput]
  if {$driving ne "NULL"} {
    dict set position $port [center [$driving getInst]]
  }
}
dict for {cell master} $cells {
  if {[string match DFF* $master]} {
    set inst [bind $cell {*}[dict get $cluster_center [dict get $side $cell]]]
    dict set bound $cell $inst
    foreach {pin net} [dict get $pins $cell] {
      if {$pin eq "QN"} {
        dict set position $net [center $inst]
      }
    }
  }
}
set waiting {}
dict for {cell master} $cells {
  if {![dict exists $bound $cell]} {
    lappend waiting $cell
  }
}
while {[llength $waiting]} {
  set next {}
  foreach cell $waiting {
    set points {}
    set ready 1
    foreach {pin net} [dict get $pins $cell] {
      if {[dict exists $driver $net] && [dict get $driver $net] eq $cell} {
        continue
      }
      if {![dict exists $position $net]} {
        set ready 0
        break
      }
      lappend points [dict get $position $net]
    }
    if {!$ready} {
      lappend next $cell
      continue
    }
    if {![llength $points]} {
      set points [list [dict get $cluster_center [dict get $side $cell]]]
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set inst [bind $cell [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    dict set bound $cell $inst
    foreach {pin net} [dict get $pins $cell] {
      if {[dict exists $driver $net] && [dict get $driver $net] eq $cell} {
        dict set position $net [center $inst]
      }
    }
  }
  if {[llength $next] == [llength $waiting]} {
    fail "The patch has a loop through [lindex $next 0]."
  }
  set waiting $next
}

# repeaters on long patch nets
# A bound cell drives its loads from where its spare stands, and the spares are x1 cells: on run
# 21's base an inverter of the field's cone beside cfg_regs drove a NAND2 in the packer cluster
# over about 120 um, with 326 ps of slew at the slow corner against the specification's 320 ps
# (run 22). A patch net whose driver lies more than 60 um from a load of it gets a spare buffer,
# the nearest free one to the middle of the way from the driver to its far loads, and the far
# loads move to the buffer's output.
set repeat_reach [expr {60 * $dbu}]
set repeaters 0
dict for {net cell} $driver {
  if {![dict exists $bound $cell] || ![dict exists $loads $net]} {
    continue
  }
  lassign [center [dict get $bound $cell]] driver_x driver_y
  set far {}
  foreach load [dict get $loads $net] {
    lassign [center [dict get $bound [lindex $load 0]]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $repeat_reach} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign [center [dict get $bound [lindex $load 0]]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set far_x [expr {$sum_x / [llength $far]}]
  set far_y [expr {$sum_y / [llength $far]}]
  set repeater "repeat_$repeaters"
  set output "${net}_far"
  incr repeaters
  dict set cells $repeater [dict get $spare_masters buf]
  dict set pins $repeater [list A $net Y $output]
  dict set driver $output $repeater
  dict set side $repeater none
  set kept {}
  foreach load [dict get $loads $net] {
    if {$load ni $far} {
      lappend kept $load
    }
  }
  dict set loads $net [concat $kept [list [list $repeater A]]]
  dict set loads $output $far
  foreach load $far {
    lassign $load load_cell load_pin
    set load_pins {}
    foreach {pin pin_net} [dict get $pins $load_cell] {
      lappend load_pins $pin [expr {$pin eq $load_pin ? $output : $pin_net}]
    }
    dict set pins $load_cell $load_pins
  }
  set inst [bind $repeater [expr {($driver_x + $far_x) / 2}] [expr {($driver_y + $far_y) / 2}]]
  dict set bound $repeater $inst
  utl::info FLW 1007 "[$inst getName] repeats $net for [llength $far] loads over [format %.1f [expr {(abs($far_x - $driver_x) + abs($far_y - $driver_y)) / double($dbu)}]] um."
}
utl::info FLW 1008 "$repeaters repeaters on long patch nets."

# nets of the patch in the base
# Join ports map to base nets and flop outputs to the spare's own QN net, which also carries
# its scan link. Every other patch net is new.
set changed {}
set accept_loads {}
foreach iterm [[dict get $joins mimo_accept] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend accept_loads $iterm
  }
}
set mapped $joins
dict for {cell master} $cells {
  if {[string match DFF* $master]} {
    foreach {pin net} [dict get $pins $cell] {
      if {$pin eq "QN"} {
        dict set mapped $net [net_of [dict get $bound $cell] QN]
      }
    }
  }
}
proc base_net {net} {
  global mapped block changed
  if {![dict exists $mapped $net]} {
    if {$net eq "accept"} {
      set name u_packer.spread_accept
    } else {
      set name mcs_metal_[string map {\\ {} [ _ ] {} $ _ . _} $net]
    }
    dict set mapped $net [odb::dbNet_create $block $name]
  }
  set base [dict get $mapped $net]
  dict set changed [$base getName] $base
  return $base
}

# rewiring
# Spare inputs leave their tie nets. The clock, scan enable and scan input of a spare flop
# stay as the base has them.
set used {}
set tie_nets {}
dict for {cell inst} $bound {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      dict set tie_nets [$net getName] $net
    }
  }
}
dict for {cell inst} $bound {
  $inst setDoNotTouch 0
  foreach {pin net} [dict get $pins $cell] {
    if {$pin eq "CLK"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set changed [$old getName] $old
    }
    set target [base_net $net]
    if {$old ne $target} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  dict incr used [[$inst getMaster] getName]
}
dict for {port register} $readback {
  set iterm [$register findITerm D]
  dict set changed [[$iterm getNet] getName] [$iterm getNet]
  $iterm disconnect
  $iterm connect [base_net $port]
}
foreach iterm $accept_loads {
  $iterm disconnect
  $iterm connect [base_net accept]
}
dict set changed u_packer.mimo_accept [dict get $joins mimo_accept]

# Tie nets keep their tie cells, even with no load left: a tie cell whose output net went
# would leave the netlist, and the sign-off counts it as removed (run 19: 3 cells). Such a net
# loses its wires with the other changed nets and keeps the tie's pin alone.
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}
dict for {cell inst} $bound {
  if {![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# changed nets lose their wires, for the route session of their own
# (Keeping the wires of a net that only gained pins was tried in run 22: the router kept them
# and left the new pins open, so every changed net is routed again whole.)
set list [open $::env(RESULTS_DIR)/5_metal_nets.txt w]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list

# binding as the spare map records it
# Flops are named by the reference netlist's registers, gates by the patch netlist's cells.
set registers {field_q u_cfg_regs.mcs_span span_q u_packer.span_q group_min_q u_packer.group_min_q}
set binding [open $::env(RESULTS_DIR)/spare_binding.txt w]
set by_cluster {}
dict for {cell inst} $bound {
  set role [string map {\\ {}} $cell]
  if {[regexp {^(\w+)(\[\d+\])\$} $role -> register bit]} {
    set role [dict get $registers $register]$bit
  } else {
    set role "patch:$role"
  }
  puts $binding "[$inst getName] $role"
  regexp {^spare_([a-z0-9]+)_} [$inst getName] -> cluster
  dict incr by_cluster $cluster
}
close $binding

set summary {}
dict for {master count} $used {
  lappend summary "$count $master"
}
utl::info FLW 1001 "Bound [dict size $bound] patch cells to spares: [join $summary {, }]."
utl::info FLW 1003 "Spares used by cluster: $by_cluster."
utl::info FLW 1002 "[dict size $changed] nets changed, to be routed on M1 to M4."
write_db $::env(RESULTS_DIR)/5_metal_patched.odb
