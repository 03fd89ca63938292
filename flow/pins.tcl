set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc macro_box {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 920 "No macro matches $pattern."
}

proc edge_pins {edge from to patterns} {
  set pins [get_ports $patterns]
  set_io_pin_constraint -pin_names $pins -region $edge:[format %.3f $from]-[format %.3f $to]
}

# queue manager and MAC, west, above the station banks
lassign [macro_box {u_sta_bank*u_ram_even*}] - - - bank_top
edge_pins left [expr {$bank_top + 4.0}] [expr {$die_height - 4.0}] {qm_* mac_*}

# sounding engine, north, over the two score channels
lassign [macro_box {u_score_mem*u_set_a_lo*}] - - lo_channel_left -
lassign [macro_box {u_score_mem*u_set_b_lo*}] lo_channel_right - - -
lassign [macro_box {u_score_mem*u_set_a_hi*}] - - hi_channel_left -
lassign [macro_box {u_score_mem*u_set_b_hi*}] hi_channel_right - - -
edge_pins top [expr {$lo_channel_left + 1.0}] [expr {$lo_channel_right - 1.0}] \
  {snd_wr_valid snd_wr_ready snd_wr_last snd_wr_addr[*] snd_wr_data[0] snd_wr_data[1] snd_wr_data[2]
   snd_wr_data[3] snd_wr_data[4] snd_wr_data[5] snd_wr_data[6] snd_wr_data[7] snd_wr_data[8]
   snd_wr_data[9] snd_wr_data[10] snd_wr_data[11] snd_wr_data[12] snd_wr_data[13] snd_wr_data[14]
   snd_wr_data[15] snd_wr_data[16] snd_wr_data[17] snd_wr_data[18] snd_wr_data[19] snd_wr_data[20]
   snd_wr_data[21] snd_wr_data[22] snd_wr_data[23] snd_wr_data[24] snd_wr_data[25] snd_wr_data[26]
   snd_wr_data[27] snd_wr_data[28] snd_wr_data[29] snd_wr_data[30] snd_wr_data[31]}
edge_pins top [expr {$hi_channel_left + 1.0}] [expr {$hi_channel_right - 1.0}] \
  {snd_wr_data[32] snd_wr_data[33] snd_wr_data[34] snd_wr_data[35] snd_wr_data[36] snd_wr_data[37]
   snd_wr_data[38] snd_wr_data[39] snd_wr_data[40] snd_wr_data[41] snd_wr_data[42] snd_wr_data[43]
   snd_wr_data[44] snd_wr_data[45] snd_wr_data[46] snd_wr_data[47] snd_wr_data[48] snd_wr_data[49]
   snd_wr_data[50] snd_wr_data[51] snd_wr_data[52] snd_wr_data[53] snd_wr_data[54] snd_wr_data[55]
   snd_wr_data[56] snd_wr_data[57] snd_wr_data[58] snd_wr_data[59] snd_wr_data[60] snd_wr_data[61]
   snd_wr_data[62] snd_wr_data[63]}

# trigger-frame builder, east, between the output queues
lassign [macro_box {u_desc_out*u_queue_odd*}] - - - queue_odd_top
lassign [macro_box {u_desc_out*u_queue_even*}] - queue_even_bottom - -
edge_pins right [expr {$queue_odd_top + 1.0}] [expr {$queue_even_bottom - 1.0}] {tfb_*}

# clocks in the middle of the south edge, the AHB-Lite slave, resets and scan around them
set middle [expr {$die_width / 2}]
edge_pins bottom [expr {$middle - 3.0}] [expr {$middle + 3.0}] {clk_core clk_ahb}
edge_pins bottom [expr {$middle - 0.25 * $die_width}] [expr {$middle + 0.25 * $die_width}] {ahb_* rst_* scan_*}
