# join nets of the MCS-spread change
# Where a kept net carries the same value as a net that other logic reads, synthesis joins the
# two by a buffer. The placer's buffer removal would merge them under the other name, so the
# buffer is taken out here and the merged net keeps the kept name.
set block [ord::get_db_block]
foreach name $::env(MU_JOIN_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "join net $name is missing after synthesis"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "join net $name has no driver"
  }
  [$driver getInst] setDoNotTouch 0
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set source [[$buffer findITerm A] getNet]
  if {[llength [$source getBTerms]] > 0 || [lsearch -exact $::env(MU_JOIN_NETS) [$source getName]] >= 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  set buffer_name [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $source rename $name
  puts "join net $name: synthesis buffer $buffer_name removed"
}
