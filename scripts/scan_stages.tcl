# usage: tclsh scripts/scan_stages.tcl <chain order file> <output .svh>
# Each line of the order file is a chain number (0 to 8) and an instance name, from scan_in to
# scan_out. Database escapes in the name (\[) are dropped.

set chain_count 9
lassign $argv order_file output_file

set stages [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set stages $chain {}
}

# order file
if {![file exists $order_file]} {
  puts stderr "FAIL scan: no chain order file '$order_file'"
  exit 1
}
set file [open $order_file]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name] || $chain >= $chain_count} {
    puts stderr "FAIL scan: $order_file line $line_number not understood: $line"
    exit 1
  }
  regsub -all {\\(.)} $name {\1} name
  dict lappend stages $chain $name
}
close $file

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength [dict get $stages $chain]]
  if {$length == 0} {
    puts stderr "FAIL scan: chain $chain has no stage in $order_file"
    exit 1
  }
  lappend lengths $length
}

# stage checks
set out [open $output_file w]
puts $out "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $out ""
puts $out "function automatic int chain_length(input int chain);"
puts $out "  case (chain)"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $out "    $chain: return [lindex $lengths $chain];"
}
puts $out "    default: return 0;"
puts $out "  endcase"
puts $out "endfunction"
puts $out ""
puts $out "task automatic sample_stages(input int chain, input int edge_index);"
puts $out "  case (chain)"
dict for {chain names} $stages {
  puts $out "    $chain: begin"
  set position 0
  foreach name $names {
    puts $out "      check_stage($chain, $position, dut.\\$name .QN, \"$name\", edge_index);"
    incr position
  }
  puts $out "    end"
}
puts $out "    default: ;"
puts $out "  endcase"
puts $out "endtask"
close $out
puts "scan: [join $lengths { }] stages in chains 0 to [expr {$chain_count - 1}]"
