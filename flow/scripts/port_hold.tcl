# Port hold ECO on the routed layout: delay cells ahead of the registers that input ports reach with too little hold
#
# The capture_hold stage leaves port paths alone, since its session, with both corners loaded and its own extraction,
# reads them tens of picoseconds short. Timed one mode and one corner a session on the written parasitics, as sign-off
# times them, a few port paths are met by under a picosecond (run R3: cluster1_awvalid to shadow_inputs[1260] at
# -0.066 ps in capture at SS). Here each mode that clocks the ports (func and capture) is timed at SS and FF in
# sessions of its own (port_hold_timing.tcl), and every register pin that an input port reaches with less than
# port_hold_target of hold gets delay cells on its own branch (insert_buffer -load_pins), as many as its worst deficit
# needs, and no more than its setup slack in func at SS allows. The changes are placed and routed incrementally, and
# the same sessions then time the result; the stage fails if any port hold end stays under 0 or func setup at SS does.

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/port_hold
set reports $stage_dir/reports
file mkdir $reports
set timing_script [file join [file dirname [info script]] port_hold_timing.tcl]
# The port paths are timed in OpenROAD's own timer: on F12's layout the router's timer read the capture hold of
# cluster1_awvalid to shadow_inputs[1260] at SS 16 ps worse than sign-off did, and OpenROAD on the same parasitics
# within 3 ps of it
set port_timer [expr {[info exists ::env(PORT_TIMER)] ? $::env(PORT_TIMER) : "openroad"}]

# Hold wanted at each port end, the delay that one cell adds at each corner, and the setup slack to keep in func at SS
set port_hold_target 10.0
set port_hold_cell BUFx2_ASAP7_75t_R
set port_hold_cell_delay {SS 20.0 FF 8.0}
set port_hold_cell_setup 25.0
set port_setup_keep 10.0
set port_modes {func capture}
set port_corners {SS FF}

# Runs the timing sessions side by side and returns their rows
proc time_ports {label db spef setup_pins {only {}}} {
    global reports timing_script port_modes port_corners port_hold_target port_timer threads
    set jobs {}
    set commands {}
    foreach mode $port_modes {
        foreach corner $port_corners {
            if {[llength $only] && [list $mode $corner] ne $only} { continue }
            set out $reports/${label}_${mode}_$corner.tsv
            set log $reports/${label}_${mode}_$corner.log
            file delete $out
            set pins [expr {$mode eq "func" && $corner eq "SS" ? $setup_pins : ""}]
            lappend jobs [list $out $log]
            lappend commands "env PORT_MODE=$mode PORT_CORNER=$corner PORT_DEF=$db PORT_SPEF=$spef PORT_OUT=$out\
                PORT_HOLD_BELOW=[expr {$port_hold_target + 20}] PORT_SETUP_PINS=$pins\
                $port_timer -no_init -no_splash -threads [expr {max(1, $threads / 4)}] -exit $timing_script > $log 2>&1 &"
        }
    }
    catch {exec sh -c "[join $commands \n]\nwait"}
    set rows {}
    foreach job $jobs {
        lassign $job out log
        if {![file exists $out] || [catch {exec grep -q "^port_hold_timing: .* worst hold" $log}]} {
            fail_check "port timing session failed, see $log"
        }
        set fh [open $out]
        foreach line [split [read $fh] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} { continue }
            lappend rows [split $line \t]
        }
        close $fh
        puts [exec grep "^port_hold_timing:" $log]
    }
    return $rows
}

# Time the capture_hold layout, and the setup slack of the pins that miss the target
set db_in $build_dir/capture_hold/$design.odb
set def_in $build_dir/capture_hold/$design.def
set spef_in $build_dir/capture_hold/$design.spef
set rows [time_ports before $def_in $spef_in ""]
array set worst {}
foreach row $rows {
    lassign $row mode corner check pin start slack
    if {$check ne "hold" || $slack >= $port_hold_target} { continue }
    set need [expr {int(ceil(($port_hold_target - $slack) / [dict get $port_hold_cell_delay $corner]))}]
    if {![info exists worst($pin)] || $need > [lindex $worst($pin) 0]} {
        set worst($pin) [list $need $mode $corner $start $slack]
    }
}
set pins_file $reports/candidates.txt
set fh [open $pins_file w]
puts $fh [join [lsort [array names worst]] \n]
close $fh
set setup {}
if {[array size worst] > 0} {
    foreach row [time_ports setup $def_in $spef_in $pins_file {func SS}] {
        lassign $row mode corner check pin start slack
        if {$check eq "setup"} { dict set setup $pin $slack }
    }
}

# Read the layout for the edits
read_libraries 0
read_db $db_in
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $root/flow/sdc/${design}_func.sdc
set_propagated_clock [all_clocks]

set plan [open $reports/plan.tsv w]
puts $plan "# Written by flow/scripts/port_hold.tcl: pin, cells, worst mode, corner, start, hold slack (ps), func setup slack at SS (ps)"
set edits {}
foreach pin [lsort [array names worst]] {
    lassign $worst($pin) need mode corner start slack
    if {![dict exists $setup $pin]} { fail_check "no func setup slack at SS for $pin" }
    set room [expr {int(floor(([dict get $setup $pin] - $port_setup_keep) / $port_hold_cell_setup))}]
    set cells [expr {min($need, max($room, 0))}]
    puts $plan [format "%s\t%d\t%s\t%s\t%s\t%.2f\t%.2f" $pin $cells $mode $corner $start $slack [dict get $setup $pin]]
    if {$cells < $need} {
        puts "port_hold: $pin needs $need cells, and func setup at SS leaves room for $cells"
    }
    if {$cells > 0} { lappend edits $pin $cells }
}
close $plan
puts "port_hold: [expr {[llength $edits] / 2}] port ends to pad, from [array size worst] under $port_hold_target ps"

if {[llength $edits] > 0} {
    follow_edits
    set index 0
    foreach {pin cells} $edits {
        for {set i 0} {$i < $cells} {incr i} {
            # The router appends a number to the names given, so each name ends in an underscore of its own
            insert_buffer -buffer_cell $port_hold_cell -load_pins [get_pins $pin] \
                -buffer_name port_hold_${index}_ -net_name port_hold_net_${index}_
            set buffer [get_cells port_hold_${index}_*]
            if {[llength $buffer] != 1} { fail_check "no single delay cell port_hold_${index}_* after insert_buffer" }
            set_dont_touch $buffer
            incr index
        }
    }
    set result [follow_edits -detailed -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules"]
    puts "port_hold: follow_edits $result"
    global_route -end_incremental
    if {[dict exists $result violations] && [dict get $result violations] > 0} {
        if {[finish_route] > 0} { fail_check "routing markers remain after the port hold edits" }
    }
}

# Fill the gaps, and check the result
set decap_cells [concat {*}[lmap vt $vt_flavors { lmap size {10 6 4 2 1} { set _ DECAPx${size}_ASAP7_75t_$vt } }]]
filler_placement [concat $decap_cells $filler_cells]
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
    fail_check "illegal placement: $message"
}
check_wiring
drt::check_drc -output_file $reports/drc.rpt

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $stage_dir/$design.spef

# Time the result as before, and fail on any port hold end or func setup at SS under 0
set after [time_ports after $stage_dir/$design.def $stage_dir/$design.spef $pins_file]
set metrics [open $stage_dir/metrics.txt w]
puts $metrics "# Written by flow/scripts/port_hold.tcl: worst port hold slack by mode and corner, and the padded ends' func setup at SS (ps)"
puts $metrics "padded_ends [expr {[llength $edits] / 2}]"
set failed {}
foreach mode $port_modes {
    foreach corner $port_corners {
        set hold [lmap row $after { if {[lrange $row 0 2] eq [list $mode $corner hold]} { lindex $row 5 } else continue }]
        set low [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : "none"}]
        puts $metrics "port_hold_${mode}_$corner $low"
        if {$low ne "none" && $low < 0} { lappend failed "port hold in $mode at $corner: $low ps" }
    }
}
set padded_setup [lmap row $after { if {[lindex $row 2] eq "setup"} { lindex $row 5 } else continue }]
if {[llength $padded_setup]} {
    set low [tcl::mathfunc::min {*}$padded_setup]
    puts $metrics "padded_setup_func_SS $low"
    if {$low < 0} { lappend failed "func setup at SS of a padded end: $low ps" }
}
close $metrics
puts [exec cat $stage_dir/metrics.txt]
if {[llength $failed]} { fail_check [join $failed "; "] }
