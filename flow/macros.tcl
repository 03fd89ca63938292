set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set site_width 0.054
set row_height 0.27

proc find_macro {pattern master} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower-left corner snapped down onto the site grid. R0 puts the pins on the west edge, MY on the east edge.
proc put_macro {inst x y orientation} {
  global core_left core_bottom site_width row_height
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set score_a_lo [find_macro {u_score_mem*u_set_a_lo*} fakeram7_64x256]
set score_a_hi [find_macro {u_score_mem*u_set_a_hi*} fakeram7_64x256]
set score_b_lo [find_macro {u_score_mem*u_set_b_lo*} fakeram7_64x256]
set score_b_hi [find_macro {u_score_mem*u_set_b_hi*} fakeram7_64x256]
set list_dl [find_macro {u_cand_list*u_list_dl*} fakeregfile_128x64]
set list_ul [find_macro {u_cand_list*u_list_ul*} fakeregfile_128x64]
set bank_even [find_macro {u_sta_bank*u_ram_even*} fakeram_256x128]
set bank_odd [find_macro {u_sta_bank*u_ram_odd*} fakeram_256x128]
set rate [find_macro {u_budget*u_rate*} fakeram7_256x32]
set queue_even [find_macro {u_desc_out*u_queue_even*} fakeram_256x64]
set queue_odd [find_macro {u_desc_out*u_queue_odd*} fakeram_256x64]

# score sets, north and flush
# Set A and set B of each half face a channel that holds the half's staging register, set
# mux and threshold compares. The two pairs stand back to back over the packer.
lassign [macro_size $score_a_lo] score_width score_height
set score_channel 15.0
set score_row [expr {4 * $score_width + 2 * $score_channel}]
set score_x [expr {$core_left + ($core_width - $score_row) / 2}]
set score_y [expr {$core_top - $score_height}]
put_macro $score_a_lo $score_x $score_y MY
put_macro $score_b_lo [expr {$score_x + $score_width + $score_channel}] $score_y R0
put_macro $score_a_hi [expr {$score_x + 2 * $score_width + $score_channel}] $score_y MY
put_macro $score_b_hi [expr {$score_x + 3 * $score_width + 2 * $score_channel}] $score_y R0
set score_bottom [expr {[[$score_a_lo getBBox] yMin] / double($dbu)}]

# candidate lists, below the middle score macros with their pins towards the packer
lassign [macro_size $list_dl] list_width list_height
set packer_left [expr {[[$score_b_lo getBBox] xMin] / double($dbu)}]
set packer_right [expr {[[$score_a_hi getBBox] xMax] / double($dbu)}]
set list_gap 10.0
set list_y [expr {$score_bottom - $list_gap - $list_height}]
put_macro $list_dl [expr {$packer_left + 2.0}] $list_y MY
put_macro $list_ul [expr {$packer_right - 2.0 - $list_width}] $list_y R0

# station banks, south-west and flush, facing the sta_bank channel
lassign [macro_size $bank_even] bank_width bank_height
set bank_channel 18.0
put_macro $bank_even $core_left $core_bottom MY
put_macro $bank_odd [expr {$core_left + $bank_width + $bank_channel}] $core_bottom R0

# output queues, east and flush, with the tfb_ pins between them
lassign [macro_size $queue_even] queue_width queue_height
set tfb_gap 20.0
set east_middle [expr {$core_bottom + 0.42 * $core_height}]
set queue_x [expr {$core_right - $queue_width}]
put_macro $queue_odd $queue_x [expr {$east_middle - $tfb_gap / 2 - $queue_height}] R0
put_macro $queue_even $queue_x [expr {$east_middle + $tfb_gap / 2}] R0

# rate table, facing the queues across the budget channel
lassign [macro_size $rate] rate_width rate_height
set budget_channel 24.0
put_macro $rate [expr {$queue_x - $budget_channel - $rate_width}] [expr {$east_middle - $rate_height / 2}] MY

# soft blockages in the channels that no unit owns
set halo 2.16
proc soft_blockage {x1 y1 x2 y2} {
  if {$x2 - $x1 > 0.5 && $y2 - $y1 > 0.5} {
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  }
}
foreach list_macro [list $list_dl $list_ul] {
  set box [$list_macro getBBox]
  soft_blockage [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMax] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu) + $halo}] $score_bottom
}
set rate_box [$rate getBBox]
if {[$rate_box yMax] / double($dbu) + 20.0 > $score_bottom} {
  soft_blockage [expr {[$rate_box xMin] / double($dbu) - $halo}] [expr {[$rate_box yMax] / double($dbu)}] \
    [expr {[$rate_box xMax] / double($dbu) + $halo}] $score_bottom
}
