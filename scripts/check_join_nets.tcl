# usage: JOIN_INPUT=<.odb or .v> openroad -no_splash -exit scripts/check_join_nets.tcl
# CHECK_CASE names a Tcl file that alters the design before the check (tests/cases).

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

set input $::env(JOIN_INPUT)
if {![file exists $input]} {
  puts "FAIL join nets: no input '$input'"
  exit 1
}

# design
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fake*.lef] {
    read_lef $lef
  }
  read_verilog $input
  link_design mu_sched
}
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]

# name, and whether the net must have loads in the base
set join_nets {
  u_packer.mimo_accept 1
  u_packer.start 1
  u_cfg_regs.threshold_load 1
  u_cfg_regs.pack_cfg_selected 0
}

foreach {name loaded} $join_nets {
  set matches {}
  foreach net [$block getNets] {
    if {[$net getName] eq $name} {
      lappend matches $net
    }
  }
  if {[llength $matches] != 1} {
    fail "join net $name: found [llength $matches] times"
    continue
  }
  set net [lindex $matches 0]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "join net $name: $drivers drivers"
  } elseif {$loaded && $loads == 0} {
    fail "join net $name: no loads"
  } else {
    puts "pass join net $name: one driver, $loads loads"
  }
}

if {$failures > 0} {
  puts "JOIN NETS FAIL ($failures)"
  exit 1
}
puts "JOIN NETS PASS"
