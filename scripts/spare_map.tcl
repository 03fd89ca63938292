# usage: SPARE_MAP_DB=<database> SPARE_CHAINS=<chain file> SPARE_MAP=<output> [SPARE_BINDING=<file>]
#   openroad -no_splash -exit scripts/spare_map.tcl
# A binding file holds one line "spare_instance role" for each used spare.

proc fail {message} {
  puts "FAIL spare map: $message"
  exit 1
}
foreach name {SPARE_MAP_DB SPARE_CHAINS SPARE_MAP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(SPARE_MAP_DB) $::env(SPARE_CHAINS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

read_db $::env(SPARE_MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chain of each flop
set chains {}
set source [open $::env(SPARE_CHAINS)]
set number 0
foreach line [split [read $source] "\n"] {
  incr number
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*([0-9]+)\s+(\S+)\s*$} $line -> chain name]} {
    fail "$::env(SPARE_CHAINS) line $number is not 'chain name': $line"
  }
  dict set chains $name $chain
}
close $source

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(r[0-9]+c[0-9]+|f[0-9]+|[a-z]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
    dict set spares [$inst getName] [list $inst $cluster $kind]
  }
}
if {![dict size $spares]} {
  fail "no spare cell in $::env(SPARE_MAP_DB)"
}

# bindings of a change
set uses {}
if {[info exists ::env(SPARE_BINDING)] && $::env(SPARE_BINDING) ne ""} {
  if {![file readable $::env(SPARE_BINDING)]} {
    fail "cannot read $::env(SPARE_BINDING)"
  }
  set source [open $::env(SPARE_BINDING)]
  set number 0
  foreach line [split [read $source] "\n"] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> name role]} {
      fail "$::env(SPARE_BINDING) line $number is not 'spare_instance role': $line"
    }
    if {![dict exists $spares $name]} {
      fail "$::env(SPARE_BINDING) line $number binds $name, which is no spare of the database"
    }
    if {[dict exists $uses $name]} {
      fail "$::env(SPARE_BINDING) line $number binds $name a second time"
    }
    dict set uses $name $role
  }
  close $source
}

set lines {}
lappend lines [format "%-26s %-20s %-7s %8s %8s %-28s %5s %s" instance cell cluster x_um y_um clock_leaf chain use]
foreach name [lsort -dictionary [dict keys $spares]] {
  lassign [dict get $spares $name] inst cluster kind
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set leaf -
  set chain -
  if {$kind eq "flop"} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      fail "$name has no clock"
    }
    set leaf [$clock_net getName]
    if {![dict exists $chains $name]} {
      fail "$name is not in $::env(SPARE_CHAINS)"
    }
    set chain [dict get $chains $name]
  }
  set use [expr {[dict exists $uses $name] ? [dict get $uses $name] : "free"}]
  lappend lines [format "%-26s %-20s %-7s %8.3f %8.3f %-28s %5s %s" $name [[$inst getMaster] getName] $cluster $x $y $leaf $chain $use]
}

file mkdir [file dirname $::env(SPARE_MAP)]
set target [open $::env(SPARE_MAP) w]
puts $target [join $lines "\n"]
close $target
puts "spare map: [dict size $spares] spares, [dict size $uses] bound, written to $::env(SPARE_MAP)"
