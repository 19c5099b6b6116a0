# Ports, variation and crossings of both modes

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate of the kit's cells.
foreach sram {fakeram7_256x256 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Port delays count from the mean clock arrival at the registers, once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set maintenance_clock [at_mean_arrival clk_mnt]

# LSU port
set_input_delay {*}$core_clock -max 500 [get_ports -filter "direction == input" lsu_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" lsu_*]
set_output_delay {*}$core_clock -max 500 [get_ports -filter "direction == output" lsu_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" lsu_*]

# L2 port
set_input_delay {*}$core_clock -max 625 [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" l2_*]
set_output_delay {*}$core_clock -max 625 [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" l2_*]

# maintenance port
set_input_delay {*}$maintenance_clock -max 4500 [get_ports -filter "direction == input" mnt_*]
set_input_delay {*}$maintenance_clock -min 0 [get_ports -filter "direction == input" mnt_*]
set_output_delay {*}$maintenance_clock -max 4500 [get_ports -filter "direction == output" mnt_*]
set_output_delay {*}$maintenance_clock -min 0 [get_ports -filter "direction == output" mnt_*]

# Scan ports
# Chain 7 holds the clk_mnt registers and chains 0 to 6 the clk registers. The ports take the LSU budget
# in both modes, which leaves the tester most of the 10 ns shift cycle.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 500 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core_clock -min 0 [concat [get_ports scan_en] $core_scan_in]
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$maintenance_clock -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$maintenance_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$maintenance_clock -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$maintenance_clock -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n and rst_mnt_n are asynchronous to their clocks and reach only the first stage of their reset
# synchronizer. The bound keeps the wire to it within one core clock period. Hold is not checked because
# the synchronizer takes either value of a reset that changes at its edge. The zero input delay only ties
# the pin to its clock, so that the timer counts the bounded path as constrained.
set core_reset_stage [get_pins u_reset_sync_core.first_stage*/D]
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# rst_mnt_n into its synchronizer on clk_mnt, bounded in the same way and without hold
set maintenance_reset_stage [get_pins u_reset_sync_mnt.first_stage*/D]
set_input_delay {*}$maintenance_clock 0 [get_ports rst_mnt_n]
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_mnt_n] -to $maintenance_reset_stage
set_false_path -hold -from [get_ports rst_mnt_n] -to $maintenance_reset_stage

# Maintenance crossing, clk_mnt to clk
# The request enters a two-flop synchronizer. The bound of one core clock period keeps its wire short.
# Hold is not checked across asynchronous clocks.
set request_stage [get_pins u_maint.u_request_sync.first_stage*/D]
set_max_delay -ignore_clock_latency 1250 -from [get_cells {u_maint.request$*}] -to $request_stage
set_false_path -hold -from [get_cells {u_maint.request$*}] -to $request_stage

# Write enable, address and write data are held while the request crosses and are used no earlier than
# one core cycle after the synchronizer's second stage rises. Bounding them to one core clock period
# leaves them settled by then.
set held_request [get_cells {u_maint.write_held$* u_maint.address_held* u_maint.write_data_held*}]
set_max_delay -ignore_clock_latency 1250 -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]

# Maintenance crossing, clk to clk_mnt
# The acknowledge enters a two-flop synchronizer, bounded as the request.
set acknowledge_stage [get_pins u_maint.u_ack_sync.first_stage*/D]
set_max_delay -ignore_clock_latency 1250 -from [get_cells {u_maint.ack$*}] -to $acknowledge_stage
set_false_path -hold -from [get_cells {u_maint.ack$*}] -to $acknowledge_stage

# The read data is held from before the acknowledge rises until the request falls, and mnt_rdata loads it
# one maintenance cycle after the synchronized acknowledge rises. One core clock period is far inside that.
set held_read_data [get_cells u_maint.read_data_held*]
set_max_delay -ignore_clock_latency 1250 -from $held_read_data -to [get_clocks clk_mnt]
set_false_path -hold -from $held_read_data -to [get_clocks clk_mnt]
