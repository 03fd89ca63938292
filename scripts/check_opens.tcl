# usage: OPENS_ODB=<routed database> OPENS_SPEF=<its extracted parasitics> OPENS_LIBS=<Liberty files>
#   [CHECK_CASE=<file>] openroad -no_splash -exit scripts/check_opens.tcl
# CHECK_CASE names a Tcl file that alters the database before the parasitics are read (tests/cases).
#
# Open pins, by the extracted parasitics: a load pin that the wiring of its net does not reach
# has no node in the net's parasitic network. The timer then reports the net's driver as
# partially unannotated, and a driver whose net has no extracted wiring at all as unannotated.
# The check fails on any partially unannotated driver, and on any unannotated driver whose net
# has a load; a driver of a net with no load (an open spare output, a dummy clock load, an unused
# input port or macro output) has no wiring to extract and is counted only.

proc fail {message} {
  puts "FAIL opens: $message"
  exit 1
}

foreach name {OPENS_ODB OPENS_SPEF OPENS_LIBS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat [list $::env(OPENS_ODB) $::env(OPENS_SPEF)] $::env(OPENS_LIBS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

if {[catch {
  read_db $::env(OPENS_ODB)
  foreach file $::env(OPENS_LIBS) {
    read_liberty $file
  }
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
  }
} message]} {
  fail "reading the database or Liberty: $message"
}
set block [ord::get_db_block]

sta::redirect_string_begin
set failed [catch {read_spef $::env(OPENS_SPEF)} message]
set output [sta::redirect_string_end]
if {$failed} {
  fail "reading $::env(OPENS_SPEF): $message"
}
foreach line [split $output "\n"] {
  if {[regexp {(WARNING|ERROR) (\S+)\]} $line]} {
    fail "reading $::env(OPENS_SPEF): $line"
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [sta::redirect_string_end] "\n"]

# the report: a heading with a count for each kind, then the kind's driver pins one per line,
# each partially unannotated driver followed by the load pins that its parasitics miss
set kind ""
set counts [dict create]
set drivers [dict create unannotated {} partial {}]
# the load pins that a partially unannotated driver's parasitics miss, listed under it
set missing [dict create]
foreach line $report {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set kind unannotated
    dict set counts $kind $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set kind partial
    dict set counts $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> pin] && $kind ne ""} {
    dict lappend drivers $kind $pin
    set driver $pin
  } elseif {[regexp {^  (\S+)$} $line -> pin] && $kind eq "partial" && [info exists driver]} {
    dict lappend missing $driver $pin
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the parasitic annotation report: $line"
  }
}
foreach kind {unannotated partial} {
  if {![dict exists $counts $kind]} {
    fail "the parasitic annotation report has no count of $kind drivers"
  }
  if {[dict get $counts $kind] != [llength [dict get $drivers $kind]]} {
    fail "the parasitic annotation report counts [dict get $counts $kind] $kind drivers and lists [llength [dict get $drivers $kind]]"
  }
}

# the database net of a driver pin, by its name: a port, or an instance pin
proc driver_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  fail "driver $name is neither a port nor an instance pin in the database"
}

set opens {}
foreach pin [dict get $drivers partial] {
  set net [driver_net $block $pin]
  set loads [expr {[dict exists $missing $pin] ? [join [dict get $missing $pin] {, }] : "not listed"}]
  lappend opens "$pin drives [$net getName], whose wiring misses a load ($loads)"
}
set unloaded 0
foreach pin [dict get $drivers unannotated] {
  set net [driver_net $block $pin]
  if {$net eq "NULL"} {
    incr unloaded
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1} {
    lappend opens "$pin drives [$net getName], $pins pins, with no extracted wiring"
  } else {
    incr unloaded
  }
}
if {[llength $opens]} {
  foreach open [lrange $opens 0 19] {
    puts "  $open"
  }
  fail "[llength $opens] drivers whose nets are not wired to every pin, first: [lindex $opens 0]"
}
puts "OPENS PASS: every driver with a load has its net's parasitics to every pin\
  ($unloaded drivers with no load have none)."
