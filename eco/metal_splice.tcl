# The changed nets' wires from the scratch route (eco/metal_route.tcl) are copied into the
# patched database, which keeps every other net's wires and vias as they are.
set_thread_count $::env(MU_METAL_THREADS)
source [file join [file dirname [info script]] drc_filter.tcl]
set patched $::env(MU_METAL_PATCHED)
if {[file extension $patched] eq ".odb"} {
  read_db $patched
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $patched
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# wiring of a net as a list: each path in the order stored, junctions by their point, and the
# special wires box by box
proc net_wiring {net} {
  set items {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $opcode \
        $odb::dbWireDecoder_PATH {
          lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
          lappend items [list junction$opcode [[$decoder getLayer] getName] $points([$decoder getJunctionValue])]
        } $odb::dbWireDecoder_POINT {
          set points([$decoder getJunctionId]) [$decoder getPoint]
          lappend items [list point {*}[$decoder getPoint]]
        } $odb::dbWireDecoder_POINT_EXT {
          set point [$decoder getPoint_ext]
          set points([$decoder getJunctionId]) [lrange $point 0 1]
          lappend items [list point {*}$point]
        } $odb::dbWireDecoder_VIA {
          lappend items [list via [[$decoder getVia] getName]]
        } $odb::dbWireDecoder_TECH_VIA {
          lappend items [list via [[$decoder getTechVia] getName]]
        } $odb::dbWireDecoder_RECT {
          set index [$decoder getJunctionId]
          lappend items [list rect {*}[lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]]
        } $odb::dbWireDecoder_RULE {
          lappend items [list rule [[$decoder getRule] getName]]
        }
    }
    odb::delete_dbWireDecoder $decoder
  }
  foreach special [$net getSWires] {
    lappend items [list special [$special getWireType]]
    foreach box [$special getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend items [list via [$via getName] {*}$shape]
      } else {
        lappend items [list box [[$box getTechLayer] getName] {*}$shape]
      }
    }
  }
  return $items
}

proc block_wiring {block} {
  set wiring {}
  foreach net [$block getNets] {
    dict set wiring [$net getName] [net_wiring $net]
  }
  return $wiring
}

proc block_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# nets that differ between two wiring tables, and those of them that are not listed
proc changed_wiring {before after} {
  set names {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {![dict exists $before $name] || ![dict exists $after $name] ||
        [dict get $before $name] ne [dict get $after $name]} {
      lappend names $name
    }
  }
  return $names
}

proc unlisted {names listed} {
  lmap name $names {
    if {$name in $listed} {
      continue
    }
    set name
  }
}

# router's own rule check in a box around the changed nets, keyed by type, layer and box
proc rule_check {box file} {
  file delete $file
  drt::check_drc -box $box -output_file $file
  if {![file exists $file]} {
    utl::error FLW 820 "The rule check wrote no report $file."
  }
  if {[catch {drc_keyed [drc_report_read $file]} violations]} {
    utl::error FLW 821 "Rule check report: $violations"
  }
  return $violations
}

set wiring_before [block_wiring $block]
set cells_before [block_cells $block]

# changed nets
set changed {}
set file [open $::env(MU_METAL_NETS)]
foreach name [split [read $file] \n] {
  set name [string trim $name]
  if {$name ne ""} {
    lappend changed $name
  }
}
close $file
if {![llength $changed]} {
  utl::error FLW 845 "The list of changed nets is empty."
}

# box around the changed nets
set dbu [$block getDbUnitsPerMicron]
set margin [expr {3 * $dbu}]
set boxes {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set boxes [concat $boxes [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  }
}
set die [$block getDieArea]
set check_box [list \
  [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin)}] \
  [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin)}] \
  [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin)}] \
  [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin)}]]
set output $::env(MU_METAL_OUTPUT)
# The router's rule check keeps the shapes that it read at its first call after their wire is
# destroyed (run 22: a short between a new wire and the old wire of a net that the splice had
# replaced, in a trial in which the patched design kept that net's wires). So every changed
# net's wires go before that first call, should the patched design hold any.
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set violations_before [rule_check $check_box ${output}_drc_patched.rpt]

# scratch route in a database of its own
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(MU_METAL_ROUTED)
set routed_block [[$routed_db getChip] getBlock]

# splice
foreach name $changed {
  set net [$block findNet $name]
  set source [$routed_block findNet $name]
  if {$net eq "NULL" || $source eq "NULL"} {
    utl::error FLW 822 "Changed net $name is missing from the patched or the routed design."
  }
  if {[$net isSpecial]} {
    utl::error FLW 823 "Changed net $name is a special net."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set source_wire [$source getWire]
  if {$source_wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 824 "Changed net $name has no wires in the routed design."
    }
    continue
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $source_wire
  array unset junction
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      } $odb::dbWireDecoder_JUNCTION {
        $encoder newPath $junction([$decoder getJunctionValue]) [$decoder getWireType]
      } $odb::dbWireDecoder_POINT {
        set junction([$decoder getJunctionId]) [$encoder addPoint {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        set junction([$decoder getJunctionId]) [$encoder addPoint {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          utl::error FLW 825 "Via [[$decoder getVia] getName] of net $name is not in the patched design."
        }
        set junction([$decoder getJunctionId]) [$encoder addVia $via]
      } $odb::dbWireDecoder_TECH_VIA {
        set junction([$decoder getJunctionId]) [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      } $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        $encoder addRect {*}[lmap k {0 1 2 3} {$source_wire getData [expr {$index + $k}]}]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } default {
        utl::error FLW 826 "Net $name has a wire element ($opcode) that the splice does not copy."
      }
  }
  $encoder end
  odb::delete_dbWireDecoder $decoder
  odb::delete_dbWireEncoder $encoder
  if {[net_wiring $net] ne [net_wiring $source]} {
    utl::error FLW 827 "The wires of $name differ from the routed design after the splice."
  }
}

odb::dbDatabase_destroy $routed_db

# length and vias of the changed nets by layer
set lengths {}
set vias {}
foreach name $changed {
  set layer {}
  set previous {}
  foreach item [net_wiring [$block findNet $name]] {
    switch -glob [lindex $item 0] {
      path {
        set layer [lindex $item 1]
        set previous {}
      }
      junction* {
        set layer [lindex $item 1]
        set previous [lindex $item 2]
      }
      point {
        if {[llength $previous]} {
          dict incr lengths $layer [expr {abs([lindex $item 1] - [lindex $previous 0]) + abs([lindex $item 2] - [lindex $previous 1])}]
        }
        set previous [lrange $item 1 2]
      }
      via {
        set via [$tech findVia [lindex $item 1]]
        if {$via eq "NULL"} {
          set via [$block findVia [lindex $item 1]]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        dict incr vias "$bottom-$top"
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        dict incr lengths $layer 0
      }
    }
  }
}
foreach layer [dict keys $lengths] {
  if {[[$tech findLayer $layer] getRoutingLevel] > 4} {
    utl::error FLW 828 "A changed net has wires on $layer, above M4."
  }
}

# every other net and every cell unchanged
set wiring_after [block_wiring $block]
set moved [unlisted [changed_wiring $wiring_before $wiring_after] $changed]
if {[llength $moved]} {
  utl::error FLW 829 "[llength $moved] nets outside the list changed their wires, first [lindex $moved 0]."
}
if {[block_cells $block] ne $cells_before} {
  utl::error FLW 830 "Cells differ from the patched design after the splice."
}
unset wiring_before

# against the reference database, usually the base's final one
if {[info exists ::env(MU_METAL_REFERENCE)] && $::env(MU_METAL_REFERENCE) ne ""} {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(MU_METAL_REFERENCE)
  set reference_block [[$reference_db getChip] getBlock]
  set differ [changed_wiring [block_wiring $reference_block] $wiring_after]
  set moved [unlisted $differ $changed]
  if {[llength $moved]} {
    utl::error FLW 831 "[llength $moved] nets outside the list differ from the reference, first [lindex $moved 0]."
  }
  if {[block_cells $reference_block] ne $cells_before} {
    utl::error FLW 832 "Cells differ from the reference."
  }
  foreach name $changed {
    set net [$reference_block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach item [net_wiring $net] {
      switch -glob [lindex $item 0] {
        path - junction* {
          set level [[$tech findLayer [lindex $item 1]] getRoutingLevel]
        }
        via {
          set via [$tech findVia [lindex $item 1]]
          if {$via eq "NULL"} {
            set via [$reference_block findVia [lindex $item 1]]
          }
          set level [[$via getTopLayer] getRoutingLevel]
        }
        default {
          set level 0
        }
      }
      if {$level > 4} {
        utl::error FLW 833 "Changed net $name has wires above M4 in the reference, so removing them changes those masks."
      }
    }
  }
  utl::info FLW 834 "Against the reference [llength $differ] nets differ in wiring, all of them listed,\
    and every cell is the same."
  odb::dbDatabase_destroy $reference_db
}

# report
set total [tcl::mathop::+ {*}[dict values $lengths]]
utl::info FLW 835 "[llength $changed] changed nets spliced, [format %.2f [expr {double($total) / $dbu}]] um of wire."
foreach layer [lsort [dict keys $lengths]] {
  utl::info FLW 836 "Changed nets on $layer: [format %.2f [expr {double([dict get $lengths $layer]) / $dbu}]] um."
}
foreach pair [lsort [dict keys $vias]] {
  utl::info FLW 837 "Changed nets' vias $pair: [dict get $vias $pair]."
}
utl::info FLW 838 "[expr {[dict size $wiring_after] - [llength $changed]}] other nets keep their wires exactly."

# rule check after the splice
# Violations that the patched design already has in the box are left to the base's own record.
set violations_after [rule_check $check_box ${output}_drc.rpt]
# A new violation that names one net alone (a notch or end-of-line within one net) is listed and
# left to sign-off's DRC: the router's check reports such items on wiring that sign-off's deck
# passes (in run 22 it found 88 in the box on the base's own wiring before the splice, 68 of
# them within one net, on a base that passed sign-off's DRC), and a trial splice on run 21's
# base added four such items on one net, which the route session had not flagged. A new
# violation between two nets stops the splice.
lassign [drc_splice_new $violations_before $violations_after] same_net new
foreach violation $same_net {
  utl::warn FLW 846 "New violation within one net, left to sign-off's DRC: $violation"
}
utl::info FLW 839 "Rule check in [lmap value $check_box {expr {double($value) / $dbu}}] um:\
  [dict size $violations_before] violations before the splice, [dict size $violations_after] after,\
  [llength $same_net] of the new ones within one net."
if {[llength $new]} {
  foreach violation $new {
    utl::warn FLW 840 "New violation: $violation"
  }
  utl::error FLW 841 "The splice added [llength $new] violations (${output}_drc.rpt)."
}

# antennas
set antennas [check_antennas]
if {$antennas} {
  utl::error FLW 842 "$antennas nets break the antenna rules after the splice."
}

# written database read back
write_db $output.odb
write_def $output.def
set written_db [odb::dbDatabase_create]
odb::read_db $written_db $output.odb
set written_block [[$written_db getChip] getBlock]
if {[llength [changed_wiring $wiring_after [block_wiring $written_block]]] ||
    [block_cells $written_block] ne $cells_before} {
  utl::error FLW 843 "The written database $output.odb differs from the spliced design."
}
utl::info FLW 844 "Splice of [llength $changed] changed nets written to $output.odb."
