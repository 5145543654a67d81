# Functional mode of bfs_tile

# Mode pins
# Functional mode runs each domain on its own clock pin and keeps scan and the memory test off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# The tester holds the scan clock low outside the scan modes.
set_case_analysis 0 [get_ports scan_clk]

# Clocks
create_clock -name core_clk -period 666.67 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports axi_* -filter "direction == output"]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The memory macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_64x64 */fakeregfile_32x46}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# AXI read master
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 330 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 330 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# Network port
set net_inputs [get_ports net_* -filter "direction == input"]
set net_outputs [get_ports net_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 270 $net_inputs
set_input_delay {*}$core_outside -min 0 $net_inputs
set_output_delay {*}$core_outside -max 270 $net_outputs
set_output_delay {*}$core_outside -min 0 $net_outputs

# Register ring and memory test status
set ring_inputs [get_ports {ring_in_* mbist_en}]
set ring_outputs [get_ports {ring_out_* mbist_done mbist_fail}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Asynchronous resets
# Each reset pin reaches only the first stage of its own reset synchronizer, so it keeps a bound of one core period and no hold check.
set_max_delay -ignore_clock_latency 666.67 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Core and ring crossings
# The two clocks are asynchronous, and every path between them ends in a two-stage synchronizer or in data held stable until a synchronized toggle reads it, so it keeps a bound of one core period and no hold check.
set_max_delay -ignore_clock_latency 666.67 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 666.67 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Scan chain ends
set_input_delay {*}$core_outside 0 [get_ports scan_in*]
set_output_delay {*}$core_outside 0 [get_ports scan_out*]

# The tester drives the scan inputs and reads the scan outputs only in shift mode, so their paths are not timed here.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
