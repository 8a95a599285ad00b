# Teslin-XBAR scan shift mode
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
# scan_en is 1 whenever a shift clock rises, so each group clock comes from its delay line tap alone
if {[llength $group_roots]} { set_disable_timing -from A1 -to Y $group_roots }

# Stop the macro clocks. While scan_en is 1 every macro clock gate's enable is low, so no macro pin is timed in shift.
# The enables' paths from scan_en are timed in capture, against the direct sclk that the gates take there.
set_case_analysis 0 [get_pins *u_icg/ENA]

# sclk ports
# The four shift groups take sclk about 500 to 800 ps apart, so once the tree stands each port is timed against the
# clock pin of its own registers: the latest of those that an input reaches, and the earliest of those that drive an
# output. The sign-off configuration lists every register at a port in shift as an offset ('make offsets'), which takes
# them out of sign-off's port skew about the mean. A port with no register takes the mean.
set sclk_outside [at_mean_arrival sclk]
set data_inputs [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] in {fclk rclk scan_en} ? [continue] : $port} }]

# Returns the sclk arrival at a register clock pin, midway between early and late, or nothing
proc sclk_arrival {pin} {
    global sclk_arrivals
    set name [get_full_name $pin]
    if {![info exists sclk_arrivals($name)]} {
        set command [list report_arrival $pin]
        if {[info commands ::sta::scenes] ne "" && [llength [::sta::scenes]] > 1} {
            lappend command -scene [[lindex [::sta::scenes] 0] name]
        }
        with_output_to_variable text $command
        set sclk_arrivals($name) ""
        if {[regexp {\(sclk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
            set sclk_arrivals($name) [expr {($early + $late) / 2.0}]
        }
    }
    return $sclk_arrivals($name)
}

# Returns the words that time a port against its latest or earliest register, or the mean's
proc port_clock {port side} {
    global sclk_outside
    if {[llength $sclk_outside] < 4} { return $sclk_outside }
    if {$side eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set chosen ""
    foreach cell [lsort -unique [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]] {
        set clock_pin [get_pins -quiet $cell/CLK]
        if {![llength $clock_pin] || [set arrival [sclk_arrival $clock_pin]] eq ""} continue
        if {$chosen eq "" || ($side eq "input" ? $arrival > $best : $arrival < $best)} {
            set chosen $clock_pin
            set best $arrival
        }
    }
    if {$chosen eq ""} { return $sclk_outside }
    list -clock sclk -reference_pin $chosen
}

# Find every port's register first, since each new port delay makes the timer propagate again
set port_clocks {}
foreach port $data_inputs {
    lappend port_clocks $port input [port_clock $port input]
}
foreach port [all_outputs] {
    lappend port_clocks $port output [port_clock $port output]
}
foreach {port side outside} $port_clocks {
    if {$side eq "input"} {
        set_input_delay {*}$outside -max 2000 $port
        set_input_delay {*}$outside -min 0 $port
    } else {
        set_output_delay {*}$outside -max 2000 $port
        set_output_delay {*}$outside -min 0 $port
    }
}

# Functional inputs of scan flops
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} { error "shift constraints: the netlist has no scan flops yet" }
# scan_en at 1 makes every scan flop take SI, so nothing that reaches D is captured while shifting. Cutting these
# paths keeps hold repair in shift off the functional paths between the staggered groups. The proof is structural:
# checks/check_scan_enable.py, run on every placed netlist, shows that every scan flop's SE is driven from scan_en.
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
