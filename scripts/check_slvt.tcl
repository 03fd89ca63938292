# usage: CHECK_INPUT=<database or netlist> openroad -no_splash -exit scripts/check_slvt.tcl

set limit_pct 28.0
set input $::env(CHECK_INPUT)
if {![file exists $input]} {
  puts "FAIL slvt: $input does not exist"
  exit 1
}

# Fill, tap and decap cells carry no logic and are left out, as in the placed cell count.
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

set counts [dict create R 0 L 0 SL 0]
set skipped 0
set macros [dict create]

# database
if {[file extension $input] eq ".odb"} {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr macros $name
    } elseif {[physical_only $name] || [regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      incr skipped
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
    } else {
      puts "FAIL slvt: instance [$inst getName] of $name has no threshold voltage suffix"
      exit 1
    }
  }

# netlist
} else {
  set file [open $input]
  set modules 0
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^\s*module\s} $line]} {
      incr modules
      continue
    }
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> name]} {
      continue
    }
    if {$name in {module assign always initial function task}} {
      continue
    }
    if {[physical_only $name]} {
      incr skipped
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
    } elseif {[regexp {_ASAP7_} $name]} {
      puts "FAIL slvt: line $line_number, cell $name has no threshold voltage suffix"
      exit 1
    } else {
      dict incr macros $name
    }
  }
  close $file

  # A hierarchical netlist would count each module once, not each instance.
  if {$modules != 1} {
    puts "FAIL slvt: $input holds $modules modules, a flat netlist is needed"
    exit 1
  }
}

# share
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
  puts "FAIL slvt: no standard cell found in $input"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "slvt: %d of %d cells (%.2f%%), LVT %d, RVT %d, limit %.0f%%" \
  [dict get $counts SL] $cells $share [dict get $counts L] [dict get $counts R] $limit_pct]
set macro_count [tcl::mathop::+ 0 {*}[dict values $macros]]
puts "slvt: left out $skipped fill, tap and decap cells and $macro_count macros [lsort [dict keys $macros]]"
if {$share > $limit_pct} {
  puts "FAIL slvt: share above $limit_pct%"
  exit 1
}
puts "pass slvt"
