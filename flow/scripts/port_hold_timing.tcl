# Port path timing of a routed layout in one mode at one corner, on its written parasitics
# Run by port_hold.tcl in OpenROAD's own timer, one session a mode and corner, since with several corners loaded the
# clock latencies that the port budgets count from are mixed. Environment: PORT_MODE (func, shift or capture),
# PORT_CORNER (SS or FF), PORT_DEF, PORT_SPEF, PORT_OUT (a table to write), PORT_HOLD_BELOW (ps: hold ends from input ports to report) and
# PORT_SETUP_PINS (a file of pins whose setup slack to report; may be empty).

source [file join [file dirname [info script]] settings.tcl]
foreach name {PORT_MODE PORT_CORNER PORT_DEF PORT_SPEF PORT_OUT PORT_HOLD_BELOW PORT_SETUP_PINS} {
    if {![info exists ::env($name)]} { fail_check "port_hold_timing.tcl needs $name" }
}
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)

read_lef $tech_lef
foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
foreach vt $vt_flavors {
    foreach group $liberty_groups {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %VT ${vt}VT _SS_ _${corner}_] $group]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_def $::env(PORT_DEF)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $root/flow/sdc/${design}_$mode.sdc
set_propagated_clock [all_clocks]

set out [open $::env(PORT_OUT) w]
puts $out "# Written by flow/scripts/port_hold_timing.tcl: mode, corner, check, endpoint pin, startpoint, slack (ps)"
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::env(PORT_HOLD_BELOW)] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port] || [get_property $start direction] ne "input"} { continue }
    set end [get_property $path endpoint]
    puts $out [format "%s\t%s\thold\t%s\t%s\t%.2f" $mode $corner [get_full_name $end] [get_full_name $start] \
        [get_property $path slack]]
    incr count
}
set pins_file $::env(PORT_SETUP_PINS)
if {$pins_file ne "" && [file exists $pins_file]} {
    set fh [open $pins_file]
    foreach name [split [string trim [read $fh]] \n] {
        if {$name eq ""} { continue }
        set paths [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1]
        if {[llength $paths] == 0} { fail_check "no setup path ends at $name" }
        puts $out [format "%s\t%s\tsetup\t%s\t%s\t%.2f" $mode $corner $name \
            [get_full_name [get_property [lindex $paths 0] startpoint]] [get_property [lindex $paths 0] slack]]
    }
    close $fh
}
close $out
puts "port_hold_timing: $mode $corner, $count hold ends from input ports under $::env(PORT_HOLD_BELOW) ps"
puts [format "port_hold_timing: $mode $corner, worst hold %.2f ps, worst setup %.2f ps" \
    [worst_slack -min] [worst_slack -max]]
