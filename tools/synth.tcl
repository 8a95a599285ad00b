# Synthesis of Teslin-XBAR

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# Read the slow-corner libraries, macros last
read_liberty {*}$::env(SYNTH_LIBS)

# Bar cells without a scan twin, latches, and the cells that scan and clock gating bring in later.
# DFFHQNx1 to x3 become SDFHx1 to x3 after placement. The reset synchronizers' flops keep DFFASRHQNx1,
# which the check after synthesis confines to them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}

# Read the kit's layers, for the wire estimate
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Read the RTL
set options {}
foreach dir $::env(SYNTH_INCLUDE) { lappend options -include $dir }
foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

# Keep every register of the RTL under its own name and polarity, since sign-off's RTL check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synthesize against the functional constraints
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Count port delays from the registers' clock edge, as the constraints do once the tree is built and at_mean_arrival
# gives them a reference pin. Left alone, synthesis would count them from the clock port and charge the outputs the
# whole tree.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# Write the timing reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_self_check > $out/self_check.txt

# Returns the kind of a cell, from its master
proc cell_kind {master is_macro} {
    if {$is_macro} { return macro }
    switch -glob -- $master {
        DFFASR* { return async_flop }
        DFF* - SDF* { return flop }
        DHL* - DLL* { return latch }
        ICG* { return clock_gate }
        TIE* { return tie }
        BUF* - HB* { return buffer }
        INV* - CKINV* { return inverter }
        default { return logic }
    }
}

# Count cells and area by kind and threshold voltage
set kinds {flop async_flop latch clock_gate macro tie buffer inverter logic}
set vts {RVT LVT SLVT none}
foreach kind $kinds { foreach vt $vts { set count($kind,$vt) 0; set area($kind,$vt) 0.0 } }
set async_outside {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set kind [cell_kind $master [get_property $cell is_macro]]
    switch -glob -- $master {
        *_ASAP7_75t_R { set vt RVT }
        *_ASAP7_75t_L { set vt LVT }
        *_ASAP7_75t_SL { set vt SLVT }
        default { set vt none }
    }
    incr count($kind,$vt)
    set area($kind,$vt) [expr {$area($kind,$vt) + [get_property $cell area]}]
    if {$kind eq "async_flop" && ![string match $::env(SYNTH_ASYNC_FLOPS) [get_full_name $cell]]} {
        lappend async_outside [get_full_name $cell]
    }
}

# Write the count report
set report [open $out/cells_by_vt.txt w]
puts $report "Cells of $top by kind and threshold voltage, counted by tools/synth.tcl"
puts $report [format "%-12s %8s %8s %8s %8s %8s %12s" kind RVT LVT SLVT none cells area_um2]
set total 0
set total_area 0.0
foreach vt $vts { set column($vt) 0 }
foreach kind $kinds {
    set row 0
    set row_area 0.0
    foreach vt $vts {
        incr row $count($kind,$vt)
        incr column($vt) $count($kind,$vt)
        set row_area [expr {$row_area + $area($kind,$vt)}]
    }
    incr total $row
    set total_area [expr {$total_area + $row_area}]
    puts $report [format "%-12s %8d %8d %8d %8d %8d %12.1f" $kind $count($kind,RVT) $count($kind,LVT) \
        $count($kind,SLVT) $count($kind,none) $row $row_area]
}
puts $report [format "%-12s %8d %8d %8d %8d %8d %12.1f" total $column(RVT) $column(LVT) $column(SLVT) \
    $column(none) $total $total_area]
set standard [expr {$total - $count(macro,none)}]
set registers 0
foreach vt $vts { incr registers [expr {$count(flop,$vt) + $count(async_flop,$vt)}] }
set slvt_share [expr {$standard ? 100.0 * $column(SLVT) / $standard : 0.0}]
puts $report [format "Standard cells %d, registers %d, macros %d" $standard $registers $count(macro,none)]
puts $report [format "SLVT share of standard cells %.1f%%" $slvt_share]
puts $report [format "Worst setup slack %.1f ps, total negative slack %.1f ps, with ideal clocks and fan-out wires before repair" \
    [worst_slack -max] [total_negative_slack -max]]
close $report
puts "synth: $standard standard cells, $registers registers, [format %.1f $slvt_share]% SLVT"

# Warn where the SLVT share leaves the layout little room under its 28% target
if {$slvt_share > 20.0} {
    flow_warning "SLVT is [format %.1f $slvt_share]% of the cells, close to the 28% target"
}

# Stop at an asynchronous flop outside the reset synchronizers, since it has no scan twin
if {[llength $async_outside]} {
    error "asynchronous flops outside the reset synchronizers ($::env(SYNTH_ASYNC_FLOPS)): [lrange $async_outside 0 9]"
}

# Write the netlist
write_netlist $out/$top.v
