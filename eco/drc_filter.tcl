# Reader and filters of the router's rule reports (detailed_route -output_drc and
# drt::check_drc -output_file) for the metal-only revision's scratch route
# (eco/metal_route.tcl) and splice (eco/metal_splice.tcl). Plain Tcl with no design, so that
# scripts/test_drc_filter.tcl runs the same procedures on the reports in tests/cases/.

# The violations of a report, each as {type sources x1 y1 x2 y2 layer} in the report's order.
# A report is a run of three-line records; blank lines between them are skipped, and any other
# line that is not part of a record is an error.
proc drc_report_read {file} {
  if {[catch {open $file} stream]} {
    error "cannot read $file"
  }
  set lines [split [read $stream] \n]
  close $stream
  set violations {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^violation type: (.+)$} $line -> type] ||
        ![regexp {^\tsrcs: (.*)$} [lindex $lines [incr index]] -> sources] ||
        ![regexp {^\tbbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
          [lindex $lines [incr index]] -> x1 y1 x2 y2 layer]} {
      error "line [expr {$index + 1}] of $file does not parse: [lindex $lines $index]"
    }
    lappend violations [list $type [string trim $sources] $x1 $y1 $x2 $y2 $layer]
  }
  return $violations
}

proc drc_describe {violation} {
  lassign $violation type sources x1 y1 x2 y2 layer
  return "$type on $layer at ($x1, $y1) - ($x2, $y2) ($sources)"
}

# The scratch route's violations in two lists: {left other}. Left are the end-of-line keep-outs
# and corner spacings between one listed net and obstructions alone, as "net on layer at (x, y)";
# the held shapes stand as obstructions in the scratch route, and the router flags such items
# against them that it passes against the same shapes as wires, so these go on to the splice's
# check of the real shapes. Other is every other violation, described in full.
proc drc_route_split {violations listed} {
  set left {}
  set other {}
  foreach violation $violations {
    lassign $violation type sources x1 y1 x2 y2 layer
    set nets [regexp -all -inline {net:\S+} $sources]
    set rest [string trim [regsub -all {net:\S+|obstruction:} $sources ""]]
    set net [string range [lindex $nets 0] 4 end]
    if {$type in {Lef58EolKeepOut {Corner Spacing}} && [llength $nets] == 1 && $rest eq "" &&
        [lsearch -exact $listed $net] >= 0} {
      lappend left "$net on $layer at ($x1, $y1)"
    } else {
      lappend other [drc_describe $violation]
    }
  }
  return [list $left $other]
}

# The violations of a report as a dict from "type on layer at box" to their sources. Two
# records with the same key are an error, since the splice compares reports by key.
proc drc_keyed {violations} {
  set keyed [dict create]
  foreach violation $violations {
    lassign $violation type sources x1 y1 x2 y2 layer
    set key "$type on $layer at ($x1, $y1) - ($x2, $y2)"
    if {[dict exists $keyed $key]} {
      error "two violations with the same type, layer and box: $key"
    }
    dict set keyed $key $sources
  }
  return $keyed
}

# The violations after the splice that the design before it does not have, in two lists:
# {one_net other}. One-net items name a single net and nothing else (a notch or end-of-line
# within one net); every other new item names two nets, or a net and an obstruction or a pin.
proc drc_splice_new {before after} {
  set one_net {}
  set other {}
  dict for {key sources} $after {
    if {[dict exists $before $key]} {
      continue
    }
    if {[llength [regexp -all -inline {\S+} $sources]] == 1 && [regexp -all {net:} $sources] == 1} {
      lappend one_net "$key ($sources)"
    } else {
      lappend other "$key ($sources)"
    }
  }
  return [list $one_net $other]
}
