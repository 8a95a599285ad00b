# Port register skew of the final layout

# The sign-off configuration lists every scan flip-flop as a shift offset, and the list holds no mode, so sign-off's
# port skew leaves these registers out in func and capture too. This check holds them there: at one corner and in
# one mode, the clock arrival at every register on a port path lies within 5% of the period or 30 ps, the larger, of
# the mean arrival of its clock's port registers.

source [file join [file dirname [info script]] .. flow scripts settings.tcl]

set mode [expr {[info exists ::env(PORT_SKEW_MODE)] ? $::env(PORT_SKEW_MODE) : "func"}]
set corner [expr {[info exists ::env(PORT_SKEW_CORNER)] ? $::env(PORT_SKEW_CORNER) : "slow"}]
set stage [expr {[info exists ::env(PORT_SKEW_STAGE)] ? $::env(PORT_SKEW_STAGE) : "port_hold"}]
set suffix [dict get {slow SS fast FF} $corner]
set mode_sdc $root/flow/sdc/${design}_$mode.sdc
puts "Port skew: stage $stage, $mode mode, $corner corner"

# Read one corner, with the macros' typical views
foreach vt $vt_flavors {
    foreach group $liberty_groups {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %VT ${vt}VT _SS_ _${suffix}_] $group]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set database $build_dir/$stage/$design.odb
set spef $build_dir/$stage/$design.spef
foreach file [list $database $spef $mode_sdc] {
    if {![file exists $file]} { fail_check "no $file" }
}
read_db $database

# Apply an edit to the loaded layout, to see the check fail on it
if {[info exists ::env(PORT_SKEW_EDIT)] && $::env(PORT_SKEW_EDIT) ne ""} {
    puts "Applying $::env(PORT_SKEW_EDIT)"
    source $::env(PORT_SKEW_EDIT)
}

# Time the layout on its extracted parasitics
# The parasitics come first, since the port budgets count from the register nearest the mean clock arrival.
read_spef $spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Returns the instance name if the pin's cell is a flip-flop (a cell with a CLK pin that is not a clock gate)
proc register_of {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || ![llength [get_pins -quiet [get_full_name $cell]/CLK]]} { return "" }
    return [get_full_name $cell]
}

# Collect the registers on port paths that the mode times
# test_mode is held in every mode, scan_en in func, where scan_in is held too. scan_en has a window of its own
# against the sclk pin in capture, so its registers are not judged about the mean.
set skipped {fclk rclk sclk test_mode scan_en}
if {$mode eq "func"} { lappend skipped {*}[lmap port [get_ports scan_in*] { get_full_name $port }] }
set registers {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in $skipped} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[set name [register_of $pin]] ne ""} { dict set registers $name 1 }
    }
}
foreach port [all_outputs] {
    if {$mode eq "func" && [string match scan_out* [get_full_name $port]]} continue
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {[set name [register_of $pin]] ne ""} { dict set registers $name 1 }
    }
}
puts "Port registers: [dict size $registers]"
if {[dict size $registers] < 100} { fail_check "only [dict size $registers] port registers found" }

# Take each register's rising-edge arrival, midway between early and late, by clock
set arrivals {}
foreach name [dict keys $registers] {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $name/CLK]]
    if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        fail_check "$name/CLK has no rising clock arrival"
    }
    dict lappend arrivals $clock [list [expr {($early + $late) / 2.0}] $name]
}

# Hold each clock's port registers to their mean
set failed 0
dict for {clock entries} $arrivals {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max(0.05 * $period, 30.0)}]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
    set worst 0.0
    set worst_name ""
    foreach entry $entries {
        lassign $entry arrival name
        if {abs($arrival - $mean) > $worst} {
            set worst [expr {abs($arrival - $mean)}]
            set worst_name $name
        }
    }
    puts [format "port_skew %s %s %s: %d registers, mean %.1f ps, worst %.1f ps at %s, limit %.1f ps" \
        $mode $corner $clock [llength $entries] $mean $worst $worst_name $limit]
    if {$worst > $limit} { incr failed }
}
if {$failed} { fail_check "port registers of $failed clocks lie outside their limit about the mean" }
puts "PASS: port registers within their limit about the mean"
