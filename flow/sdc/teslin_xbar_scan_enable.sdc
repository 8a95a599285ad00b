# Teslin-XBAR scan enable
# Sourced by the shift and capture constraints once sclk exists. Times in ps.

# Each group root passes the direct clock on A1 while scan_en is 0 and a delay line tap of sclk on B1 while it is 1.
# scan_en may change only while both are low at every root, so not before the last tap has fallen at the slow corner.
# It must also reach every SE pin and clock gate enable before the next rising edge, through a buffer tree that spans
# the die. These two ends of the window, in ps after sclk falls, come from the timing of the routed layout.
set scan_en_early 3300
set scan_en_late 3900
set_input_delay -clock sclk -clock_fall -min $scan_en_early [get_ports scan_en]
set_input_delay -clock sclk -clock_fall -max $scan_en_late [get_ports scan_en]

# Find the group roots, which the clock tree stage adds
set group_roots [get_cells -quiet -filter "ref_name =~ AO22*" shift_root_*]
if {[llength $group_roots]} {
    # Hold each root's selects to the low phase of both its clock inputs, so that the group clock cannot glitch
    foreach cell $group_roots {
        set root [get_full_name $cell]
        foreach {clock select} {A1 A2 B1 B2} {
            set_data_check -rise_from [get_pins $root/$clock] -to [get_pins $root/$select] -setup 0
            set_data_check -fall_from [get_pins $root/$clock] -to [get_pins $root/$select] -hold 0
        }
    }

    # A data check compares with the clock edge of the launching cycle by default. scan_en launched after sclk falls
    # must settle before the next rising edge instead, as at a register, and change after the same falling edge.
    set selects [get_pins -of_objects $group_roots -filter "lib_pin_name =~ ?2"]
    set_multicycle_path -setup 1 -to $selects
    set_multicycle_path -hold -1 -to $selects

    # The selects only steer the group clocks, so scan_en must not reach the clock pins as data
    set_disable_timing -from A2 -to Y $group_roots
    set_disable_timing -from B2 -to Y $group_roots
}
