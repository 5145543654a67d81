# Scan capture mode of bfs_tile

# Mode pins
# Capture mode runs both domains on scan_clk through the clock muxes, with every flop taking its functional input and the memory test off.
# The core and ring domains then share one clock, so the paths between them are timed for setup and hold.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# The functional clock pins are held low while the scan clock runs both domains.
set_case_analysis 0 [get_ports {core_clk ring_clk}]

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
set scan_outside [at_mean_arrival scan_clk]

# Every port on the scan clock
# With scan_mode high the reset synchronizers are bypassed, so the tester drives both reset pins on the scan clock like any other input.
set test_inputs [get_ports -filter "direction == input" {axi_* net_* ring_in_* core_rst_n ring_rst_n scan_in* scan_en scan_mode mbist_en}]
set_input_delay {*}$scan_outside -max 4000 $test_inputs
set_input_delay {*}$scan_outside -min 0 $test_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
