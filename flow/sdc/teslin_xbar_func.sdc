# Teslin-XBAR functional mode
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Hold the test controls off in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Clocks
create_clock -name fclk -period 1000 [get_ports fclk]
set_clock_uncertainty -setup 30 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

create_clock -name rclk -period 10000 [get_ports rclk]
set_clock_uncertainty -setup 30 [get_clocks rclk]
set_clock_uncertainty -hold 8 [get_clocks rclk]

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

# Sets the budget of the ports that match a pattern, counted from the clock's mean arrival at the registers.
proc port_budget {outside pattern budget {exclude {}}} {
    set ports {}
    foreach port [get_ports $pattern] {
        if {[get_full_name $port] ni $exclude} { lappend ports $port }
    }
    if {![llength $ports]} { error "port_budget: no port matches $pattern" }
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# fclk ports
set fclk_outside [at_mean_arrival fclk]
port_budget $fclk_outside cluster* 450
port_budget $fclk_outside dma_* 400
port_budget $fclk_outside bridge_* 500
port_budget $fclk_outside ddr_* 550
port_budget $fclk_outside sram_* 400
port_budget $fclk_outside fault_* 500 {fault_ring}

# rclk ports
set rclk_outside [at_mean_arrival rclk]
port_budget $rclk_outside ring_* 4000
port_budget $rclk_outside fault_ring 500

# Resets
# Both resets are asserted asynchronously and released through their own synchronizers. Bound each to one fclk period,
# so that the release reaches every stage of its synchronizer in the same cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {fclk_rst_n rclk_rst_n}]
# An asynchronous reset has no hold window to meet.
set_false_path -hold -from [get_ports {fclk_rst_n rclk_rst_n}]

# Ring crossings
# A completed ring frame enters fclk behind one synchronized flag. Bound these paths to one fclk period, so that the held
# frame settles before the flag that qualifies it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks fclk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks fclk]
# The acknowledge and read data return to rclk behind one synchronized flag. Bound them to one fclk period as well.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks rclk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks fclk] -to [get_clocks rclk]

# Test ports
# The tester holds sclk low in functional mode, where it reaches only the unselected inputs of the clock multiplexers.
set_case_analysis 0 [get_ports sclk]
# The tester holds scan_in low in functional mode, where scan_en at 0 keeps it out of every register anyway.
set_case_analysis 0 [get_ports scan_in*]
# The tester reads scan_out in the test modes only. Bound it to one fclk period, as an untimed output.
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# An untimed output has no hold window to meet.
set_false_path -hold -to [get_ports scan_out*]
