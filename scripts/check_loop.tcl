# usage: LOOP_ODB=<routed database> LOOP_SPEF=<parasitics> LOOP_LIBS=<slow Liberty files> LOOP_SDC=<constraints>
#   [LOOP_EXTRA_SDC=<file>] [LOOP_CASE=<file>] [LOOP_MIN_SLACK_PS=100] openroad -no_splash -exit scripts/check_loop.tcl
# LOOP_CASE names a Tcl file that alters the database before timing (tests/cases).

proc fail {message} {
  puts "FAIL loop: $message"
  exit 1
}

foreach name {LOOP_ODB LOOP_SPEF LOOP_LIBS LOOP_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set min_slack_ps [expr {[info exists ::env(LOOP_MIN_SLACK_PS)] ? $::env(LOOP_MIN_SLACK_PS) : 100}]
if {![string is double -strict $min_slack_ps]} {
  fail "LOOP_MIN_SLACK_PS '$min_slack_ps' is not a number"
}
set sdc_files $::env(LOOP_SDC)
if {[info exists ::env(LOOP_EXTRA_SDC)] && $::env(LOOP_EXTRA_SDC) ne ""} {
  lappend sdc_files $::env(LOOP_EXTRA_SDC)
}
foreach file [concat [list $::env(LOOP_ODB) $::env(LOOP_SPEF)] $::env(LOOP_LIBS) $sdc_files] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# loop state in rtl/packer.sv, by group
# desc_q and desc_valid_q drive the ports desc_data and desc_write, and synthesis names the flops
# after those, so either name finds the register.
set scope u_packer
set groups {
  "group mask"     {group_mask_q}
  "stream count"   {group_streams_q}
  "RU position"    {subchannel_q offset_q}
  "user count"     {users_q}
  "list pointer"   {decide_index_q fetch_index_q decide_valid_q last_decided_q}
  "accept fanout"  {{desc_valid_q desc_write}}
}

# The descriptor register takes the candidate's fields every decision cycle, accepted or not, so
# its next state does not depend on the accept and the spread compare does not reach it. Its
# paths from the budget multiply are reported, not judged.
set side_groups {
  "descriptor data" {{desc_q desc_data}}
}

# design at the slow corner
if {[catch {
  read_db $::env(LOOP_ODB)
  if {[info exists ::env(LOOP_CASE)] && $::env(LOOP_CASE) ne ""} {
    source $::env(LOOP_CASE)
  }
  foreach file $::env(LOOP_LIBS) {
    read_liberty $file
  }
} message]} {
  fail "reading the database or Liberty: $message"
}

# Every cell with logic needs a timing view, or its paths would be missing from the figure.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[get_lib_cells -quiet */[$master getName]] eq ""} {
    fail "no Liberty view of [$master getName] ([$inst getName])"
  }
}

# registers of each group, by query
set registers [all_registers -cells]
if {[llength $registers] == 0} {
  fail "no register in $::env(LOOP_ODB)"
}

proc matching {registers scope names} {
  set found {}
  set pattern [format {^%s\.(%s)(\[[0-9]+\])?(\$.*)?$} $scope [join $names |]]
  foreach register $registers {
    if {[regexp $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  return $found
}

set scope_registers {}
foreach register $registers {
  if {[string match $scope.* [get_full_name $register]]} {
    lappend scope_registers $register
  }
}

set group_pins [dict create]
set judged [dict create]
dict for {group signals} [dict merge $groups $side_groups] {
  dict set judged $group [dict exists $groups $group]
  set members {}
  foreach names $signals {
    set found [matching $registers $scope $names]
    if {[llength $found] == 0} {
      fail "$group: no register named $scope.[join $names { or }] in the netlist"
    }
    lappend members {*}$found
  }
  set pins {}
  foreach register $members {
    set pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == D"]
    if {[llength $pin] != 1} {
      fail "$group: [get_full_name $register] has no data pin D"
    }
    lappend pins $pin
  }
  dict set group_pins $group $pins
}

# Reads a file by a command whose output is held back, and fails on any warning not in allowed.
proc quiet_read {command file {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list $command $file]} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    fail "reading $file: $message"
  }
  foreach line [split $output "\n"] {
    if {[regexp {(WARNING|ERROR) (\S+)\]} $line -> kind code] && $code ni $allowed} {
      fail "reading $file: $line"
    }
  }
}

# The constraints ask for the mean clock arrival at the registers, so the parasitics are read
# before them, and again after, so that the loads set in them are timed with the wires.
# STA-1010 is expected, because the two clocks are asynchronous and have no common period.
quiet_read read_spef $::env(LOOP_SPEF)
set ::clock_tree_built 1
foreach file $sdc_files {
  quiet_read source $file {STA-1010}
}
quiet_read read_spef $::env(LOOP_SPEF)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# drivers without parasitics, to hold the reported paths against
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated [dict create]
foreach line $annotation {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the parasitic annotation report: $line"
  }
}

proc ps {value} {
  format %.1f $value
}

# worst setup path into each group
set worst_slack ""
dict for {group pins} $group_pins {
  # one path for each data pin, so that an unconstrained register shows
  set ends [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] \
    -endpoint_path_count 1 -sort_by_slack]
  set timed [dict create]
  foreach end $ends {
    dict set timed [get_full_name [get_property $end endpoint]] 1
  }
  foreach pin $pins {
    if {![dict exists $timed [get_full_name $pin]]} {
      fail "$group: no setup check at [get_full_name $pin]"
    }
  }

  set end [lindex $ends 0]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[dict exists $unannotated [get_full_name $pin]]} {
      fail "$group: no parasitics for the net driven by [get_full_name $pin]"
    }
  }
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} {
    set start_cell port
  } else {
    set start_cell [get_property [get_cells -of_objects $start] ref_name]
  }
  set note ""
  if {[string match fake* $start_cell]} {
    set note ", estimate (SRAM start, typical view derated)"
  }
  set kind [expr {[dict get $judged $group] ? "loop" : "side"}]
  set line [format "$kind %-15s %3d registers  slack %7s ps  at %s  from %s (%s)%s" $group [llength $pins] \
    [ps $slack] [get_full_name [get_property $end endpoint]] [get_full_name $start] $start_cell $note]
  if {[dict get $judged $group] && ($worst_slack eq "" || $slack < $worst_slack)} {
    set worst_slack $slack
    set endpoint [get_property $end endpoint]
  }

  # the same, launched inside the packer, which tells the loop from the paths that feed it
  set inner [lindex [find_timing_paths -path_delay max -from $scope_registers -to $pins] 0]
  if {$inner eq ""} {
    fail "$group: no path from a register of $scope"
  }
  puts "$line, [ps [get_property $inner slack]] ps from inside $scope ([get_full_name [get_property $inner startpoint]])"
}

# worst path, with each cell's place on the die
# A new search, report_checks too, frees the paths of the last one, so the worst is searched
# again and its points are read before the report.
set worst [lindex [find_timing_paths -path_delay max -to $endpoint] 0]
set points [get_property $worst points]
set dbu [$block getDbUnitsPerMicron]
set previous ""
puts "placement of the worst path (um, from the die's lower left)"
foreach point $points {
  set pin [get_property $point pin]
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set step ""
  if {$previous ne "" && [get_property $pin direction] eq "input"} {
    lassign $previous px py
    set step [format "  %.1f um from its driver" [expr {abs($x - $px) + abs($y - $py)}]]
  }
  puts [format "  %-48s %-24s (%6.1f, %6.1f)  at %7s ps%s" [get_full_name $pin] [[$inst getMaster] getName] \
    $x $y [ps [get_property $point arrival]] $step]
  set previous [list $x $y]
}
report_checks -path_delay max -to $endpoint -fields {slew cap fanout} -digits 1 -format full_clock_expanded

puts "FIGURE loop_setup_slack_ps [ps $worst_slack] at [get_full_name $endpoint]"
if {$worst_slack < $min_slack_ps} {
  fail "worst slack [ps $worst_slack] ps is below $min_slack_ps ps"
}
puts "pass loop"
