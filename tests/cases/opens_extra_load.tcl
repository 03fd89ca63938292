# Bad input of scripts/check_opens.tcl: a buffer is added after extraction, its input on a routed
# signal net that has no wire to it, as a pin left open by the router would be. The check must
# fail with "whose wiring misses a load".
set block [ord::get_db_block]
set master ""
foreach inst [$block getInsts] {
  if {[string match BUFx2_* [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    break
  }
}
if {$master eq ""} {
  error "opens case: no BUFx2 cell in the design"
}
set target ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" &&
      [llength [$net getITerms]] >= 2} {
    set target $net
    break
  }
}
if {$target eq ""} {
  error "opens case: no routed signal net"
}
set buffer [odb::dbInst_create $block $master opens_case_buffer]
[$buffer findITerm A] connect $target
puts "opens case: opens_case_buffer/A added to [$target getName]"
