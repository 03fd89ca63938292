set block [ord::get_db_block]
set db [ord::get_db]

# scan flop swap
# SDFH has two more pins than DFFHQN, so odb can't swap the master in place. Each flop is
# rebuilt under its own name. SI loops back to QN until the chains are stitched after placement.
# Synchronizer flops stay plain flops and off the chains. Synthesis names the second stage of
# sync_2ff after its output (data_out), so the patterns name whole synchronizer instances.
set scan_enable [$block findNet scan_en]
set sync_patterns $::env(MU_SYNC_FLOPS)
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} $master_name -> drive vt]} {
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
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flops for scan flops."

# The timer dropped the old flops from every exception that named them, so the constraints
# are read afresh for the new ones.
sta::clear_sta
read_sdc $::env(MU_SDC_FILE)

# M7 reservation for the sample bus
# One band of reserved tracks in every power-grid pitch, across the whole die. The block's own
# M7 tracks between the bands carry its signals and the grid's M6 to M8 via stacks.
set m7 [[$db getTech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7_pitch [expr {round(0.064 * $dbu)}]
set m7_offset [expr {round(0.016 * $dbu)}]
set m7_half_width [expr {round(0.016 * $dbu)}]
set band_period [expr {180 * $m7_pitch}]
set band_tracks 62
set bands 0
for {set start [expr {[$die xMin] + $m7_offset}]} {$start <= [$die xMax]} {incr start $band_period} {
  set first [expr {$start - $m7_half_width}]
  set last [expr {$start + ($band_tracks - 1) * $m7_pitch + $m7_half_width}]
  set last [expr {min($last, [$die xMax])}]
  odb::dbObstruction_create $block $m7 $first [$die yMin] $last [$die yMax]
  incr bands
}
utl::info FLW 902 "Reserved $bands bands of $band_tracks M7 tracks every [expr {$band_period / double($dbu)}] um."

source [file join [file dirname [info script]] join_nets.tcl]
