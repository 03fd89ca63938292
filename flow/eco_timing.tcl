source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MU_ECO_INPUT)
set block [ord::get_db_block]
set output $::env(MU_ECO_OUTPUT)

# worst slack and total negative slack at each corner
proc report_corners {label} {
  foreach corner {slow fast} {
    utl::info FLW 941 [format "%s, %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)." $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  utl::info FLW 946 [format "%s: %d setup and %d hold endpoints violated." $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  report_checks -path_delay max -scenes slow -group_path_count 3 -format end
  report_checks -path_delay min -scenes fast -group_path_count 3 -format end
}

# constraints and parasitics of the routed database
set ::clock_tree_built 1
read_sdc $::env(MU_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MU_ECO_SPEF)
}
report_corners before

# cells and connections before repair
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# repair on the routed parasitics
# The flow's list of unused cells bars every scan flop and clock gate, so registers keep their
# size and the tree its sinks. Registers can't be set dont_touch, because hold repair then fails
# on a chain between two of them (RSZ-3009). Buffer removal is skipped, since a removed cell
# counts against the frozen placement.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
repair_timing -setup -setup_margin $::env(MU_ECO_SETUP_MARGIN) -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $::env(MU_ECO_HOLD_MARGIN) -setup_margin 0 -skip_buffer_removal

# legalize new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set added 0
set resized 0
set moved 0
foreach inst $changed {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } else {
    incr resized
    if {[lrange [dict get $cells_before $name] 1 2] ne [$inst getLocation]} {
      incr moved
    }
  }
}
utl::info FLW 942 "$added cells added, $resized resized ($moved of them moved)."

# nets to reroute
set dirty {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set changed_nets [dict size $dirty]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
}
set clock_nets 0
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
utl::info FLW 943 "[dict size $dirty] nets rerouted ($changed_nets with changed pins, $clock_nets clock nets)."
global_route -end_incremental

# detailed route
# On a routed database the router can stop with DRT-1231 on a pin of an untouched net, which then
# lacks an access point. The wires of that net are destroyed and the route run again. The pins
# are read from this session's log, because the error itself carries no name.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  set log [open $log_file]
  set text [read $log]
  close $log
  set blocked {}
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      lappend blocked [$iterm getNet]
    }
  }
  if {$attempt >= 3 || ![llength $blocked]} {
    error $message
  }
  foreach net [lsort -unique $blocked] {
    utl::warn FLW 944 "Rerouting [$net getName] after DRT-1231."
    odb::dbWire_destroy [$net getWire]
  }
}
set violations [drt::detailed_route_num_drvs]
utl::info FLW 945 "Detailed route left $violations violations."

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $output.odb
write_sdc -no_timestamp $output.sdc
write_def $output.def
write_verilog -remove_cells [find_physical_only_masters] $output.v

# timing on fresh parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output.spef
}
report_corners after
