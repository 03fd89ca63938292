# functional mode, times in ps and loads in fF

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ahb, asynchronous to clk_core
create_clock -name clk_ahb -period 2500 [get_ports clk_ahb]
set_clock_uncertainty -setup 75 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks clk_ahb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# the system holds scan_mode and scan_en low in functional operation, so the shift paths
# are left to the shift mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ahb_outside [at_mean_arrival clk_ahb]

# queue manager and MAC, west
set west_inputs [get_ports {qm_upd_valid qm_upd_data[*] mac_air_valid mac_air_data[*]}]
set west_outputs [get_ports {qm_upd_ready mac_air_ready}]
set_input_delay {*}$core_outside -max 500 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 500 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# sounding engine, north
set north_inputs [get_ports {snd_wr_valid snd_wr_addr[*] snd_wr_data[*] snd_wr_last}]
set north_outputs [get_ports snd_wr_ready]
set_input_delay {*}$core_outside -max 610 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 610 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# trigger-frame builder, east
set east_inputs [get_ports {tfb_req_valid tfb_req_data[*] tfb_desc_ready}]
set east_outputs [get_ports {tfb_req_ready tfb_desc_valid tfb_desc_data[*]}]
set_input_delay {*}$core_outside -max 445 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 445 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# AHB-Lite slave, south
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready rst_ahb_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_outside -max 1250 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1250 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# scan chain ports, south, idle in this mode
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max 1250 [get_ports {scan_in[8]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ahb_outside -max 1250 [get_ports {scan_out[8]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[8]}]

# core reset, south
# The reset controller changes rst_core_n within 150 ps of a clk_core edge. Its assertion takes
# the five handshake outputs low through their gates, so those paths are timed against the
# partners' budgets like any port.
set_input_delay {*}$core_outside -max 150 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]

# A register reached through the synchronizer's clear may enter reset one cycle early or late,
# which no port shows because the outputs refuse every transfer from the first edge of the
# reset. The fabric copy of the synchronizer is asynchronous to clk_core. Both are bounded by one
# core period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n] -to [all_registers]
set_false_path -hold -from [get_ports rst_core_n] -to [all_registers]

# launching registers of the host crossing, which starts every path between the two clocks
proc crossing_registers {clock} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    if {[string match u_host_cdc.* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}
set fabric_crossing [crossing_registers clk_ahb]
set core_crossing [crossing_registers clk_core]

# fabric to core: toggle request with held address and data, read by the core only after the
# toggle has passed its synchronizer, so one core period bounds the skew between the bits
set_max_delay 1111 -ignore_clock_latency -from $fabric_crossing -to [all_registers -clock clk_core]
set_false_path -hold -from $fabric_crossing -to [all_registers -clock clk_core]

# core to fabric: toggle response with held read data, bounded by one fabric period
set_max_delay 2500 -ignore_clock_latency -from $core_crossing -to [all_registers -clock clk_ahb]
set_false_path -hold -from $core_crossing -to [all_registers -clock clk_ahb]
