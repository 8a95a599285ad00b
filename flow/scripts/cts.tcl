# Clock tree

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/cts
file mkdir $stage_dir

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
read_db $build_dir/place/$design.odb
read_sdc $sdc_file
set block [ord::get_db_block]

# Set wire models and layers
# The platform's clock wire value is that of the lowest layers. The tree is routed on M4 to M7, so it is estimated on M5.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# Find the functional clock multiplexers, whose outputs are the roots of the register trees
set roots {}
foreach port {fclk rclk} {
    set loads [lsort -unique [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { [$iterm getInst] getName }]]
    if {[llength $loads] != 1} { fail_check "$port reaches [llength $loads] cells, not its clock multiplexer alone" }
    dict set roots $port [$block findInst [lindex $loads 0]]
}

# Take the macro clock gates off the clock nets
# Each gate is hung on the register tree once it stands, next to its macros, rather than on a branch that the tree
# builder balances apart from the registers.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set drives_macro 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set drives_macro 1 }
    }
    if {!$drives_macro} continue
    lappend macro_gates $inst
    [$inst findITerm CLK] disconnect
}
puts "Macro clock gates taken off the tree: [llength $macro_gates]"

# Root each shift group of registers on its own multiplexer
source [file join [file dirname [info script]] shift_groups.tcl]

# Lift the copy regions while the tree is built
# The placer keeps cells outside a group out of its region, so the tree builder would put every clock buffer in the
# macro band, with leaf wires of up to 60 um into the copies. The regions are rebuilt as they were once the tree
# stands, and each clock cell joins the region that it stands in.
set lifted_regions {}
foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set members [lmap inst [$group getInsts] { $inst getName }]
    lappend lifted_regions [list [$region getName] [$region getRegionType] [$group getName] $boxes $members]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
puts "Regions lifted: [llength $lifted_regions]"

# Build the trees of fclk and rclk
# Both pass the test clock multiplexers, so the same trees carry sclk in the test modes.
set max_skew 40
clock_tree_synthesis -max_skew $max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# Buffer fclk and rclk at their ports, ahead of the clock multiplexers
# The port placement buffers no clock, and sign-off wants a buffer at each port that switches (run F2). Each buffer
# stands ahead of the multiplexer, so it delays its whole tree alike, and the balancing of rclk below counts it.
foreach port {fclk rclk} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port_buffer \
        -net_name ${port}_buffered
    set loads [$net getITerms]
    if {[llength $loads] != 1} { fail_check "$port still reaches [llength $loads] cells after its buffer" }
    [[lindex $loads 0] getInst] setDoNotTouch 1
}

# Collects the nets below a root that drive register clock pins, through the buffers and inverters of the tree
proc leaf_nets {root} {
    set leaves {}
    set queue [list [[$root findITerm Y] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match shift_root_* [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            } elseif {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

# Returns the cell that drives a net
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Hang each macro clock gate two levels above the fclk leaf whose buffer stands nearest
# The gate and its buffer take about as long as the two tree levels that they skip, which clocks the macros with the
# registers around them.
set leaves [leaf_nets [dict get $roots fclk]]
puts "fclk leaf nets: [llength $leaves]"
set gate_levels 2
foreach gate $macro_gates {
    lassign [$gate getLocation] x y
    set nearest inf
    foreach net $leaves {
        lassign [[driver $net] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} { set nearest $distance; set branch $net }
    }
    for {set level 0} {$level < $gate_levels} {incr level} {
        if {![regexp {^(BUF|INV)} [[[driver $branch] getMaster] getName]]} break
        set above [[[driver $branch] findITerm A] getNet]
        if {[regexp {^(BUF|INV)} [[[driver $above] getMaster] getName]]} { set branch $above }
    }
    [$gate findITerm CLK] connect $branch

    # Move the gate midway between its macro clock pins, and drive them from a buffer beside it
    set gated [[$gate findITerm GCLK] getNet]
    set pins [lmap iterm [$gated getITerms] { expr {[[$iterm getInst] isBlock] ? [$iterm getBBox] : [continue]} }]
    set x [expr {[tcl::mathop::+ {*}[lmap box $pins { expr {([$box xMin] + [$box xMax]) / 2} }]] / [llength $pins] / double([$block getDbUnitsPerMicron])}]
    set y [expr {[tcl::mathop::+ {*}[lmap box $pins { expr {([$box yMin] + [$box yMax]) / 2} }]] / [llength $pins] / double([$block getDbUnitsPerMicron])}]
    $gate setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
    insert_buffer -net [$gated getName] -buffer_cell BUFx12_ASAP7_75t_R -buffer_name [$gate getName]_clkbuf \
        -net_name [$gated getName]_buffered -location [list $x $y]
    puts "  [$gate getName] on [$branch getName]"
}

# Returns the mean latency of a clock's rising edge at its registers, midway between early and late
proc mean_latency {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} { fail_check "no register of $clock has an arrival" }
    expr {$total / $count}
}

# Delay the rclk tree to the insertion delay of the fclk tree
# In the capture mode sclk reaches the registers of both trees through their multiplexers, and must reach all of them
# together. The buffers go between each rclk group root and its tree, so that the shift clock passes them too and the
# tree's own skew stays as it is.
estimate_parasitics -placement
set fclk_latency [mean_latency fclk slow]
set rclk_roots [lmap root $shift_roots { expr {[string match shift_root_rclk_* [$root getName]] ? $root : [continue]} }]
set delay_buffers 0
while {[set gap [expr {$fclk_latency - [mean_latency rclk slow]}]] > 15} {
    if {$delay_buffers == 20} { fail_check [format "rclk tree still %.1f ps ahead of fclk after 20 buffers" $gap] }
    foreach root $rclk_roots {
        unset_dont_touch [get_cells [$root getName]]
        insert_buffer -net [[[$root findITerm Y] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
            -buffer_name [$root getName]_delay -net_name [$root getName]_delayed
        set_dont_touch [get_cells [$root getName]]
    }
    estimate_parasitics -placement
    incr delay_buffers
}
puts [format "rclk tree delayed by %d buffers to %.1f ps from fclk's mean at the slow corner" $delay_buffers $gap]

# Lift a macro clock gate by a tree level while its macros are clocked over 15 ps after the fclk mean
# The gate and its buffer can take up to 60 ps more than the two tree levels that they skip, and the placement
# estimate here reads such a branch up to 40 ps early against extraction (the first layouts of run F10: 22 ps late
# here, 64 ps late extracted, 83.7 ps of fclk skew). Only buffers are climbed, to keep the clock's polarity.
proc macro_latency {gate corner} {
    set total 0.0
    set count 0
    set macro_pins {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getInst] isBlock]} {
                lappend macro_pins $iterm
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    foreach iterm $macro_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(fclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} { fail_check "no macro clock pin behind [$gate getName] has an fclk arrival" }
    expr {$total / $count}
}
set fclk_latency [mean_latency fclk slow]
foreach gate $macro_gates {
    for {set lifts 0} {$lifts < 2} {incr lifts} {
        set late [expr {[macro_latency $gate slow] - $fclk_latency}]
        set source [driver [[$gate findITerm CLK] getNet]]
        if {$late <= 15 || $source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} break
        set above [[$source findITerm A] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $above
        estimate_parasitics -placement
    }
    puts [format "  %s: macros %.1f ps from the fclk mean after %d lifts" [$gate getName] \
        [expr {[macro_latency $gate slow] - $fclk_latency}] $lifts]
}

# Rebuild the copy regions, and give the clock cells the region that they stand in
foreach entry $lifted_regions {
    lassign $entry name type group_name boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    set group [odb::dbGroup_create $region $group_name]
    foreach member $members {
        set inst [$block findInst $member]
        if {$inst eq "NULL"} { fail_check "$member of region $name is gone after the tree" }
        $group addInst $inst
    }
}

# Cells that the repairs add belong to no region, and legalization would push them out of every copy's band.
# Give each one the region that it already stands in.
proc join_regions {} {
    set joined 0
    foreach region [[ord::get_db_block] getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            foreach inst [[ord::get_db_block] getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isPhysicalOnly]} continue
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr joined
                }
            }
        }
    }
    puts "Cells joined to the region they stand in: $joined"
}

join_regions

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
# Free scan_en, so that the chains' scan inputs are timed on the functional tree and get hold repair. Within a group the
# shift clock takes the same tree below the group's root.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency -clock fclk

# Repair setup at both corners
repair_timing -setup

# Repair hold
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin

# Legalize the tree and the repairs
join_regions
detailed_placement
estimate_parasitics -placement

# Report timing
set reports $stage_dir/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt
foreach corner {slow fast} {
    report_clock_latency -clock fclk -corner $corner > $reports/clock_latency_$corner.rpt
}
report_design_area
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
set hold_wns [worst_slack -min -corner fast]
set hold_tns [total_negative_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
puts [format "Setup at the slow corner: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts [format "Hold at the fast corner: WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# Count cells by threshold voltage, and the hold buffers, which the repairs name holdN
set vt_counts [dict create R 0 L 0 SL 0]
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr vt_counts $flavor
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $area}]
    }
}
set metrics [open $stage_dir/metrics.txt w]
puts $metrics "# Written by flow/scripts/cts.tcl"
puts $metrics [format "setup_wns_ps %.1f" $setup_wns]
puts $metrics [format "setup_tns_ps %.1f" $setup_tns]
puts $metrics [format "hold_wns_ps %.1f" $hold_wns]
puts $metrics [format "hold_tns_ps %.1f" $hold_tns]
puts $metrics [format "hold_wns_slow_ps %.1f" $hold_slow]
puts $metrics [format "hold_buffers %d %.2f%%" $hold_buffers [expr {100.0 * $hold_area / $cell_area}]]
puts $metrics "cells $cells"
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
dict for {flavor number} $vt_counts {
    puts $metrics [format "cells_%svt %d %.1f%%" [string tolower $flavor] $number [expr {100.0 * $number / max($cells, 1)}]]
}
close $metrics

# Save the tree before the checks, which stop the run on a fault
global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# Check the placement
if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
    fail_check "illegal placement: $message"
}
