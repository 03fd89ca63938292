# the leaf buffer of the packer's first spare flop ten times slower, on the routed database
set leaf_driver [get_pins -of_objects [get_nets -of_objects [get_pins spare_packer_flop_0/CLK]] -filter "direction == output"]
set leaf_buffer [get_cells -of_objects $leaf_driver]
set_timing_derate -early 10.0 -cell_delay $leaf_buffer
set_timing_derate -late 10.0 -cell_delay $leaf_buffer
