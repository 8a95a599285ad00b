# Capture hold repair on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/capture_hold
set reports $stage_dir/reports
file mkdir $reports
set capture_sdc [expr {[info exists ::env(CAPTURE_SDC)] ? $::env(CAPTURE_SDC) : "$root/flow/sdc/${design}_capture.sdc"}]

# Read both corners, with the macros' typical views in each
define_corners slow fast
foreach corner {slow fast} suffix {SS FF} {
    foreach vt $vt_flavors {
        foreach group $liberty_groups {
            set name [string map [list %VT ${vt}VT _SS_ _${suffix}_] $group]
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$name
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}
read_db $build_dir/shift_hold/$design.odb
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Time the capture mode on extracted wires
# In capture, sclk reaches the registers of the fclk and the rclk trees alike, so the paths between them are timed as
# paths of one clock, which neither the functional repair (where they cross between clocks) nor the shift repair
# (where scan_en selects the scan inputs) pads. Sign-off read 28 to 37 hold misses there, up to 24 ps at FF (run F2).
# The wires are extracted before the constraints are read, since the port budgets count from the register nearest the
# mean clock arrival, chosen as the SDC is read. Even so this session reads 179 port paths as missing hold by up to
# 56 ps at FF, where timing of the same layout on its written parasitics, one corner at a time as sign-off does, reads
# them as met: the session's own extraction gives the clock about 60 ps less latency (133 against 194 ps at the
# reference register). The repair below pads them all the same; that costs buffers, not slack that sign-off reads.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
set ::clock_tree_built 1
read_sdc $capture_sdc
set_propagated_clock [all_clocks]
proc report_capture {name} {
    global reports
    report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $reports/hold_paths_$name.rpt
    report_checks -path_delay min -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $reports/hold_paths_slow_$name.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $reports/setup_paths_$name.rpt
    set slacks [list [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
        [worst_slack -min -corner slow] [worst_slack -max -corner slow]]
    puts [format "Capture %s: hold WNS %.1f ps, TNS %.1f ps at FF, hold WNS %.1f ps at SS, setup WNS %.1f ps at SS" \
        $name {*}$slacks]
    return $slacks
}
set before [report_capture before]

# Pad the misses and route the changes, with the fill taken out to make room
# The margin leaves room for the few picoseconds by which sign-off, one corner at a time, may read a path worse.
# Port paths are left as they are: this session reads them about 60 ps short (above), and a buffer on a port path
# delays the same path in func, where the port budgets leave it little. Two buffers on bridge_wvalid took func setup
# at SS from +13 ps after routing to about -55 ps on the layout with the exact north pin order.
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]

# Mend slew against 280 ps, 40 ps under the libraries' limit, in the same repair
# Sign-off's timing on the written parasitics read the scan_in[11] port buffer's wire to its chain's first register
# at 337.5 ps against 320 at SS (run R1), where this session's extraction read it under the limit.
set_max_transition 280 [current_design]
remove_fillers
repair_routed_timing -extract_args "-ext_model_file $platform_dir/rcx_patterns.rules" -hold_margin 10
set after [report_capture after]

# Fill the gaps that the new buffers left, and check the result
set decap_cells [concat {*}[lmap vt $vt_flavors { lmap size {10 6 4 2 1} { set _ DECAPx${size}_ASAP7_75t_$vt } }]]
filler_placement [concat $decap_cells $filler_cells]
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
    fail_check "illegal placement: $message"
}
check_wiring
drt::check_drc -output_file $reports/drc.rpt

# Save the layout before extraction, which drops the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $stage_dir/$design.spef

set metrics [open $stage_dir/metrics.txt w]
puts $metrics "# Written by flow/scripts/capture_hold.tcl: capture mode before and after the hold repair"
foreach key {hold_wns_fast_ps hold_tns_fast_ps hold_wns_slow_ps setup_wns_slow_ps} old $before new $after {
    puts $metrics [format "%s %.1f %.1f" $key $old $new]
}
close $metrics
