# a placed database without the packer's change cluster and the general clusters within 30 um of it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(r[0-9]+c[0-9]+|packer|cfg|ahb)_} [$inst getName] -> cluster]} {
    dict lappend members $cluster $inst
  }
}
proc centre {list} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $list {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]]
}

lassign [centre [dict get $members packer]] packer_x packer_y
set removed {}
dict for {cluster list} $members {
  lassign [centre $list] x y
  if {$cluster eq "packer" || ([string match r*c* $cluster] && hypot($x - $packer_x, $y - $packer_y) < 30.0 * $dbu)} {
    lappend removed $cluster
    foreach inst $list {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
}
puts "case: removed clusters [join $removed {, }]"
