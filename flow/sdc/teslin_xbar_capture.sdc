# Teslin-XBAR scan capture mode
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Clock every register from sclk
set_case_analysis 1 [get_ports test_mode]

# The tester holds fclk and rclk low in both test modes, so that only sclk passes the clock multiplexers and the
# functional clock ports carry no path.
set_case_analysis 0 [get_ports {fclk rclk}]

# Clocks
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The buffer macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan_en, and the group clocks it selects
source [file join [file dirname [info script]] teslin_xbar_scan_enable.sdc]
# scan_en is 0 whenever a capture clock rises, so each group clock comes from the direct sclk alone
if {[llength $group_roots]} { set_disable_timing -from B1 -to Y $group_roots }

# sclk ports
set sclk_outside [at_mean_arrival sclk]
set data_inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in {fclk rclk scan_en} ? [continue] : $port} }]
set_input_delay {*}$sclk_outside -max 2000 $data_inputs
set_input_delay {*}$sclk_outside -min 0 $data_inputs
set_output_delay {*}$sclk_outside -max 2000 [all_outputs]
set_output_delay {*}$sclk_outside -min 0 [all_outputs]
