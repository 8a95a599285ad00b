# Teslin-XBAR scan shift mode
# Times in ps, loads in fF.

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
# scan_en is 1 whenever a shift clock rises, so each group clock comes from its delay line tap alone
if {[llength $group_roots]} { set_disable_timing -from A1 -to Y $group_roots }

# Stop the macro clocks. While scan_en is 1 every macro clock gate's enable is low, so no macro pin is timed in shift.
# The enables' paths from scan_en are timed in capture, against the direct sclk that the gates take there.
set_case_analysis 0 [get_pins *u_icg/ENA]

# sclk ports
# The tester times every port against the sclk pin edge. The four shift groups take sclk 0.3 to 2.7 ns after that edge
# at SS, so each scan input passes its group's taps ahead of its chain's first register, the reset synchronizers take
# group 0, and every output is launched well inside the cycle. The sign-off configuration lists every register at a
# port in shift as an offset ('make offsets'), which takes them out of sign-off's port skew about the mean.
set data_inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in {fclk rclk scan_en} ? [continue] : $port} }]
set_input_delay -clock sclk -max 2000 $data_inputs
set_input_delay -clock sclk -min 0 $data_inputs
set_output_delay -clock sclk -max 2000 [all_outputs]
set_output_delay -clock sclk -min 0 [all_outputs]

# Functional inputs of scan flops
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} { error "shift constraints: the netlist has no scan flops yet" }
# scan_en at 1 makes every scan flop take SI, so nothing that reaches D is captured while shifting. Cutting these
# paths keeps hold repair in shift off the functional paths between the staggered groups. The proof is structural:
# checks/check_scan_enable.py, run on every placed netlist, shows that every scan flop's SE is driven from scan_en.
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
