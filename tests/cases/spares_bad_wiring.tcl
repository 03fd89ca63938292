# a database whose cfg cluster keeps its cells but not their connections: a NAND2 input on the
# tie-low, an inverter driving another spare, a buffer free of dont-touch, an XOR2 of another
# size, and flops on a gated clock, with D tied high, on no chain, and dont-touch
set block [ord::get_db_block]
set db [ord::get_db]
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "case: no instance $name"
  }
  $inst setDoNotTouch 0
  return $inst
}
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
}

reconnect [[spare spare_cfg_nand2_0] findITerm A] [$block findNet spare_cfg_tielo_net_0]
set inverter_out [odb::dbNet_create $block spare_cfg_inv_0_out]
reconnect [[spare spare_cfg_inv_0] findITerm Y] $inverter_out
reconnect [[spare spare_cfg_inv_1] findITerm A] $inverter_out
spare spare_cfg_buf_0
[spare spare_cfg_xor2_0] swapMaster [$db findMaster XOR2xp5_ASAP7_75t_L]

set gated NULL
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    break
  }
}
reconnect [[spare spare_cfg_flop_0] findITerm CLK] $gated
reconnect [[spare spare_cfg_flop_1] findITerm D] [$block findNet spare_cfg_tiehi_net_0]
set flop [spare spare_cfg_flop_2]
reconnect [$flop findITerm SI] [[$flop findITerm QN] getNet]
[spare spare_cfg_flop_3] setDoNotTouch 1
foreach name {spare_cfg_nand2_0 spare_cfg_inv_0 spare_cfg_inv_1 spare_cfg_xor2_0} {
  [$block findInst $name] setDoNotTouch 1
}
