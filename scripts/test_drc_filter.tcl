# Runs the metal-only revision's rule-report filters (eco/drc_filter.tcl) on the reports in
# tests/cases/drc_*.rpt and compares each outcome with the one expected below. Each bad report
# must be kept from passing: by the route's split into "other", by the splice's "other", or by
# a read error. Prints one line per case and DRC FILTER PASS or DRC FILTER FAIL; exits 1 on
# any miss or on a case that cannot run.
# Usage: openroad -no_init -no_splash -exit scripts/test_drc_filter.tcl, from the repository root
# (DRC_FILTER_ROOT=<folder> reads eco/ and tests/cases/ from another tree).
set root [expr {[info exists ::env(DRC_FILTER_ROOT)] ? $::env(DRC_FILTER_ROOT) : "."}]
source [file join $root eco drc_filter.tcl]
set cases [file join $root tests cases]
set failures 0

proc report {name ok text} {
  global failures
  if {$ok} {
    puts "pass $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

# the changed nets of the route cases
set listed {mcs_metal__040_ spare_cfg_flop_3_qn net6748}

# route cases: name, left count, other count ("error" for a read error)
foreach {name left_expected other_expected} {
  drc_route_left 2 0
  drc_route_short 1 1
  drc_route_two_nets 1 1
  drc_route_unlisted 1 1
  drc_route_corner 1 2
  drc_route_garbled error error
} {
  set file [file join $cases $name.rpt]
  if {[catch {drc_report_read $file} violations]} {
    report $name [expr {$left_expected eq "error"}] "read error: $violations"
    continue
  }
  if {$left_expected eq "error"} {
    report $name 0 "read [llength $violations] violations, a read error was expected"
    continue
  }
  lassign [drc_route_split $violations $listed] left other
  report $name [expr {[llength $left] == $left_expected && [llength $other] == $other_expected}] \
    "[llength $left] left to the splice, [llength $other] stop the route (expected $left_expected and $other_expected): [join [concat $left $other] {; }]"
}

# splice cases against drc_splice_before: name, one-net count, other count ("error" for a read
# error)
if {[catch {drc_keyed [drc_report_read [file join $cases drc_splice_before.rpt]]} before]} {
  report drc_splice_before 0 "read error: $before"
  set before ""
}
if {$before ne ""} {
  foreach {name one_expected other_expected} {
    drc_splice_before 0 0
    drc_splice_one_net 2 0
    drc_splice_two_nets 1 1
    drc_splice_net_and_obstruction 0 1
    drc_splice_duplicate error error
  } {
    set file [file join $cases $name.rpt]
    if {[catch {drc_keyed [drc_report_read $file]} after]} {
      report $name [expr {$one_expected eq "error"}] "read error: $after"
      continue
    }
    if {$one_expected eq "error"} {
      report $name 0 "read [dict size $after] violations, a read error was expected"
      continue
    }
    lassign [drc_splice_new $before $after] one_net other
    report $name [expr {[llength $one_net] == $one_expected && [llength $other] == $other_expected}] \
      "[llength $one_net] new within one net, [llength $other] new that stop the splice (expected $one_expected and $other_expected): [join [concat $one_net $other] {; }]"
  }
}

# a missing report is a read error, never an empty one
if {[catch {drc_report_read [file join $cases drc_missing.rpt]} message]} {
  report drc_missing 1 "read error: $message"
} else {
  report drc_missing 0 "a missing report was read as [llength $message] violations"
}

if {$failures} {
  puts "DRC FILTER FAIL: $failures cases"
  exit 1
}
puts "DRC FILTER PASS"
