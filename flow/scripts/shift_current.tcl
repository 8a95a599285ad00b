# Shift current transitions

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(CURRENT_STAGE)] ? $::env(CURRENT_STAGE) : "port_hold"}]
set corner [expr {[info exists ::env(CURRENT_CORNER)] ? $::env(CURRENT_CORNER) : "slow"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$root/flow/sdc/${design}_shift.sdc"}]
set output_file $::env(CURRENT_OUT)
set suffix [dict get {slow SS fast FF} $corner]
set start [clock seconds]
proc progress {message} {
    puts "shift_current: [expr {[clock seconds] - $::start}] s: $message"
}
progress "stage $stage, $corner corner"

# Read one corner, with the macros' typical views
foreach vt $vt_flavors {
    foreach group $liberty_groups {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %VT ${vt}VT _SS_ _${suffix}_] $group]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
set seq_liberty [open $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %VT RVT _SS_ _${suffix}_] [lindex $liberty_groups end]]]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read $seq_liberty] -> supply]} { fail_check "no nom_voltage in the $suffix Liberty" }
close $seq_liberty

# Read the routed layout and its parasitics
set database $build_dir/$stage/$design.odb
set spef $build_dir/$stage/$design.spef
foreach file [list $database $spef] {
    if {![file exists $file]} { fail_check "no $file" }
}
read_db $database
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]
set period [get_property [get_clocks sclk] period]
progress "layout read, supply $supply V, sclk period $period ps"

# Remove the derates and cut the data inputs
# The derates bound variation for sign-off and would widen every arrival here. The tester changes the inputs at its
# own strobe, not at the sclk edge, and holds scan_en at 1 through the shift, so their arcs are cut and only the
# registers launch.
unset_timing_derate
set data_inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_full_name $port] in {fclk rclk sclk test_mode} ? [continue] : $port}
}]
set_disable_timing $data_inputs

# Apply an edit to the loaded layout, to see the script fail on it
if {[info exists ::env(CURRENT_EDIT)] && $::env(CURRENT_EDIT) ne ""} {
    puts "shift_current: applying $::env(CURRENT_EDIT)"
    eval $::env(CURRENT_EDIT)
}

# Returns the sclk rising edge's transition at a pin, as {rise|fall early late}, or nothing
proc edge_arrival {name} {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $name]]
    if {![regexp {\(sclk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} { return "" }
    set edges {}
    if {[string is double -strict $rise_early]} { lappend edges [list rise $rise_early $rise_late] }
    if {[string is double -strict $fall_early]} { lappend edges [list fall $fall_early $fall_late] }
    if {[llength $edges] != 1} { return "" }
    return [lindex $edges 0]
}

# Returns whether a master is clocked: a flip-flop, latch, clock gate or macro
proc clocked {master} {
    if {[$master isBlock]} { return 1 }
    return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# Returns the output nets of an instance
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Trace the shared clock path from the sclk port to the group roots
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^shift_root_[a-z]+_([0-9]+)$} [$inst getName] -> group]} { dict lappend roots $group $inst }
}
set sclk_term [$block findBTerm sclk]
if {$sclk_term eq "NULL"} { fail_check "no sclk port" }
set clock_nets {}
set shared_cells {}
set queue [list [$sclk_term getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] shared
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match shift_root_* [$inst getName]] || [clocked [$inst getMaster]]} continue
        dict set shared_cells [$inst getName] 1
        lappend queue {*}[output_nets $inst]
    }
}
progress "shared sclk path: [dict size $clock_nets] nets, [dict size $shared_cells] cells"

# Trace each group's tree from its roots to the register clock pins
set groups [lsort -integer [dict keys $roots]]
if {[llength $groups] != $scan_groups} { fail_check "found roots for [llength $groups] groups, not $scan_groups" }
set tree_cells {}
set registers {}
set clock_pins {}
foreach group $groups {
    set queue {}
    foreach root [dict get $roots $group] {
        dict set tree_cells [$root getName] $group
        lappend queue [[$root findITerm Y] getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $clock_nets [$net getName]]} { fail_check "clock net [$net getName] is reached from two roots" }
        dict set clock_nets [$net getName] $group
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![clocked $master]} {
                dict set tree_cells [$inst getName] $group
                lappend queue {*}[output_nets $inst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                dict lappend registers $group [$inst getName]
                dict lappend clock_pins $group "[$inst getName]/CLK"
            }
        }
    }
}
foreach group $groups {
    if {![dict exists $registers $group] || ![llength [dict get $registers $group]]} { fail_check "group $group has no registers" }
}

# Check that every register hangs below a root
set grouped [tcl::mathop::+ {*}[lmap group $groups { llength [dict get $registers $group] }]]
set all_flops 0
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] ni $macro_masters && ![string match ICG* [get_property $cell ref_name]]} { incr all_flops }
}
if {$grouped != $all_flops} { fail_check "[expr {$all_flops - $grouped}] of $all_flops registers hang below no group root" }
progress "$grouped registers in [llength $groups] groups, [dict size $clock_nets] clock nets"

# Take each group's mean sclk arrival at its register clock pins, midway between early and late
set arrivals {}
foreach group $groups {
    set total 0.0
    set missing 0
    foreach name [dict get $clock_pins $group] {
        set edge [edge_arrival $name]
        if {$edge eq ""} {
            incr missing
            continue
        }
        lassign $edge sense early late
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    set count [llength [dict get $clock_pins $group]]
    if {$missing} { fail_check "group $group: $missing of $count register clock pins have no sclk arrival" }
    dict set arrivals $group [expr {$total / $count}]
    puts [format "shift_current: group %d: %d registers, mean sclk arrival %.1f ps" $group $count [dict get $arrivals $group]]
}

# Returns the net capacitance driven by a pin: the pins' and the extracted wire's
proc load_capacitance {pin} {
    set net [get_nets -of_objects $pin]
    if {![llength $net]} { return "" }
    return [get_property $net capacitance]
}

# Write the header, with each group's mean arrival for the aligned case
set activity 0.5
set out [open $output_file.new w]
puts $out "# Generated by flow/scripts/shift_current.tcl from the $stage layout; one record per switched net and group."
puts $out "# corner $corner"
puts $out "# supply_v $supply"
puts $out "# period_ps $period"
puts $out "# activity $activity"
foreach group $groups {
    puts $out "# group $group registers [llength [dict get $registers $group]] mean_ps [format %.3f [dict get $arrivals $group]]"
}
puts $out [join {group kind net capacitance_ff rises rise_early rise_late rise_slew falls fall_early fall_late fall_slew} \t]

# Write the clock nets at their drivers' sclk rising-edge transitions
# The tester charges the sclk port's own net, so it is left out.
set clock_count 0
foreach net_name [dict keys $clock_nets] {
    if {$net_name eq [[$sclk_term getNet] getName]} continue
    set group [dict get $clock_nets $net_name]
    set net [$block findNet $net_name]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {[llength $drivers] != 1} { fail_check "clock net $net_name has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    set edge [edge_arrival $driver]
    if {$edge eq ""} { fail_check "clock net $net_name: no single sclk rising-edge transition at $driver" }
    set slew [get_property [get_pins $driver] slew_max_[lindex $edge 0]]
    set capacitance [load_capacitance [get_pins $driver]]
    lassign $edge sense early late
    if {$sense eq "rise"} {
        puts $out [join [list $group clock $net_name $capacitance 1 $early $late $slew 0 - - -] \t]
    } else {
        puts $out [join [list $group clock $net_name $capacitance 0 - - - 1 $early $late $slew] \t]
    }
    incr clock_count
}
progress "$clock_count clock nets written"

# Set the shift workload's activity
# Half the scan flip-flops' outputs change each cycle. The functional inputs are held, and the scan inputs change.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} { fail_check "no scan flops in the layout" }
set_power_activity -input -activity 0
set_power_activity -input_ports [get_ports scan_in*] -activity $activity
set_power_activity -pins [get_pins -of_objects $scan_flops -filter "direction == output"] -activity $activity

# Collect the data drivers: register outputs and the outputs of every other cell but taps, fillers and decaps
set register_group {}
foreach group $groups {
    foreach name [dict get $registers $group] { dict set register_group $name $group }
}
set logic_outputs {}
set register_outputs {}
set classes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $classes $master]} {
        dict set classes $master [expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ? "skip" : "cell"}]
    }
    if {[dict get $classes $master] eq "skip"} continue
    set name [$inst getName]
    if {[dict exists $tree_cells $name] || [dict exists $shared_cells $name] || [string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[dict exists $register_group $name]} {
            lappend register_outputs $pin [dict get $register_group $name]
        } else {
            lappend logic_outputs $pin
        }
    }
}
progress "[expr {[llength $register_outputs] / 2}] register outputs, [llength $logic_outputs] logic outputs"

# Read each driver's activity and load
set load {}
set toggles {}
foreach pin [concat [dict keys $register_outputs] $logic_outputs] {
    set object [get_pins $pin]
    set density [lindex [get_property $object activity] 0]
    dict set toggles $pin [expr {$density * $period * 1e-12}]
    dict set load $pin [load_capacitance $object]
}
progress "activities and loads read"

# Returns the arrival window and slew of each transition at a pin, or nothing where no sclk edge reaches it
proc transitions {pin} {
    set object [get_pins $pin]
    set windows {}
    foreach sense {rise fall} {
        set early [get_property $object arrival_min_$sense]
        set late [get_property $object arrival_max_$sense]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} { return "" }
        lappend windows $early $late [get_property $object slew_max_$sense]
    }
    return $windows
}

# Check that nothing but the registers launches, with every root held low
set root_outputs {}
foreach group $groups {
    foreach root [dict get $roots $group] {
        lappend root_outputs [$root getName]/Y
    }
}
set_case_analysis 0 [get_pins $root_outputs]
set unlaunched [llength [lmap pin [concat [dict keys $register_outputs] $logic_outputs] {
    expr {[transitions $pin] eq "" ? [continue] : $pin}
}]]
unset_case_analysis [get_pins $root_outputs]
if {$unlaunched} { fail_check "$unlaunched outputs have an arrival with every group root held low" }

# Time each group's cone with the other groups' roots held low
# A cell that several groups reach is timed in each of them, and its toggles are shared equally between them.
set cone {}
foreach group $groups {
    set held {}
    foreach other $groups {
        if {$other == $group} continue
        foreach root [dict get $roots $other] {
            lappend held [$root getName]/Y
        }
    }
    set_case_analysis 0 [get_pins $held]
    set missing 0
    set stray 0
    dict for {pin owner} $register_outputs {
        set windows [transitions $pin]
        if {$owner != $group} {
            if {$windows ne ""} { incr stray }
            continue
        }
        if {$windows eq ""} {
            incr missing
            continue
        }
        dict set cone $pin $group $windows
    }
    if {$missing} { fail_check "group $group: $missing register outputs have no sclk arrival" }
    if {$stray} { fail_check "group $group: $stray registers of other groups still launch with their roots held" }
    set reached 0
    foreach pin $logic_outputs {
        set windows [transitions $pin]
        if {$windows eq ""} continue
        dict set cone $pin $group $windows
        incr reached
    }
    unset_case_analysis [get_pins $held]
    progress "group $group: $reached logic outputs in its cone"
}

# Write the data nets, half of each net's toggles rising and half falling
set unreached 0
set unreached_toggling 0
set unreached_capacitance 0.0
foreach pin [concat [dict keys $register_outputs] $logic_outputs] {
    set capacitance [dict get $load $pin]
    if {$capacitance eq ""} continue
    set kind [expr {[dict exists $register_outputs $pin] ? "register" : "logic"}]
    if {![dict exists $cone $pin]} {
        incr unreached
        if {[dict get $toggles $pin] > 0} {
            incr unreached_toggling
            set unreached_capacitance [expr {$unreached_capacitance + $capacitance}]
        }
        continue
    }
    set share [expr {[dict get $toggles $pin] / 2.0 / [dict size [dict get $cone $pin]]}]
    dict for {group windows} [dict get $cone $pin] {
        lassign $windows rise_early rise_late rise_slew fall_early fall_late fall_slew
        puts $out [join [list $group $kind $pin $capacitance $share $rise_early $rise_late $rise_slew \
            $share $fall_early $fall_late $fall_slew] \t]
    }
}
close $out
file rename -force $output_file.new $output_file

# Compare the data nets' switching power with the power engine's, and give the internal power left out
set records_power 0.0
foreach pin [dict keys $cone] {
    set records_power [expr {$records_power + 0.5 * [dict get $toggles $pin] * [dict get $load $pin] * 1e-15 * $supply * $supply / ($period * 1e-12)}]
}
with_output_to_variable report {report_power}
set engine {}
foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)} $line -> class internal switching]} {
        dict set engine $class [list $internal $switching]
    }
}
if {[dict size $engine] != 3} { fail_check "no Sequential, Combinational and Clock lines in report_power" }
puts [format "shift_current: data nets switch %.2f mW here, %.2f mW by the power engine; cell internal power %.2f mW, left out" \
    [expr {$records_power * 1e3}] \
    [expr {([lindex [dict get $engine Sequential] 1] + [lindex [dict get $engine Combinational] 1]) * 1e3}] \
    [expr {([lindex [dict get $engine Sequential] 0] + [lindex [dict get $engine Combinational] 0] + [lindex [dict get $engine Clock] 0]) * 1e3}]]
puts [format "shift_current: %d logic outputs outside every group's cone, %d of them toggling (%.2f pF), left out" \
    $unreached $unreached_toggling [expr {$unreached_capacitance / 1000.0}]]
progress "wrote $output_file"
