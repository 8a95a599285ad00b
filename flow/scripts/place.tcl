# Placement

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/place
file mkdir $stage_dir

read_libraries 0
read_db $build_dir/pdn/$design.odb
source $build_dir/floorplan/bands.tcl

# Read the constraints, stopping on any name that matches nothing
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_messages]
if {[llength $unmatched]} {
    foreach line $unmatched { puts "  $line" }
    fail_check "[llength $unmatched] constraints match nothing in $sdc_file"
}

# Set wire models and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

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

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

# Buffer the ports, and keep the port buffers out of the repairs
# A repair once removed the input buffer of cluster0_awvalid (run F2), which left the port meeting logic directly. The
# scan ports are left out: the stitching below puts buffers of its own on them.
set before_buffering [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before_buffering [$inst getName] 1 }
buffer_ports
# The port placement passed cluster0_awvalid by, with four loads on the port (run F2 and after): buffer any such input
# here. The clocks get theirs ahead of their multiplexers once the trees stand.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in {fclk rclk sclk} || [string match scan_* [$bterm getName]]} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_SL -buffer_name [$bterm getName]_port_buffer \
        -net_name [$bterm getName]_buffered
    puts "Port [$bterm getName] buffered after the port placement"
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_* [$bterm getName]]} continue
    set iterms [$net getITerms]
    foreach iterm $iterms {
        set inst [$iterm getInst]
        # A buffer that timing-driven placement put at a port before the port placement serves as the port's buffer
        # too, and must be kept as well (cluster0_awvalid lost one so)
        set single_buffer [expr {[llength $iterms] == 1 && [regexp {^BUF} [[$inst getMaster] getName]]}]
        if {![dict exists $before_buffering [$inst getName]] || $single_buffer} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "Port buffers kept out of the repairs: $port_buffers"

# Repair design rules and timing
estimate_parasitics -placement
repair_design
repair_timing -setup
join_regions
detailed_placement

# Stitch the scan chains where the registers now stand
source [file join [file dirname [info script]] scan_stitch.tcl]

# Repair again for the chains' nets, with every scan register held where it stands, so that each scan group
# keeps its own quarter of the die in x
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup
join_regions
detailed_placement
optimize_mirroring
foreach inst $held { $inst setPlacementStatus PLACED }
estimate_parasitics -placement

# Report timing
set reports $stage_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt
report_design_area
set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "Setup at the slow corner: WNS %.1f ps, TNS %.1f ps" $wns $tns]

# Count cells by threshold voltage
set vt_counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavor] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        dict incr vt_counts $flavor
        incr cells
    }
}
set metrics [open $stage_dir/metrics.txt w]
puts $metrics "# Written by flow/scripts/place.tcl"
puts $metrics [format "setup_wns_ps %.1f" $wns]
puts $metrics [format "setup_tns_ps %.1f" $tns]
puts $metrics "cells $cells"
dict for {flavor number} $vt_counts {
    puts $metrics [format "cells_%svt %d %.1f%%" [string tolower $flavor] $number [expr {100.0 * $number / max($cells, 1)}]]
}
close $metrics

# Save the placement before the checks, which stop the run on a fault
global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# Check the constraints for gaps
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set setup_messages [utl::teeStringEnd]
if {[regexp -nocase {warning} $setup_messages]} { fail_check "check_setup found gaps in the constraints" }

# Check the placement and the macros
if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
    fail_check "illegal placement: $message"
}
source [file join [file dirname [info script]] macro_check.tcl]

# Check the supplies after the repairs
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
puts "Supply pins without a net: $loose"
if {$loose} { fail_check "$loose supply pins are not connected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/$net.grid.rpt} message]} {
        fail_check "power grid of $net: $message"
    }
}

