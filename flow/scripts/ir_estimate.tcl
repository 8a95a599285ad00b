# Static drop estimate

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/place
set report_dir $stage_dir/reports
file mkdir $report_dir

read_libraries 0
read_db $stage_dir/$design.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the kit's estimates leave out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load every macro with the active power that the limits give it
set limits [open $root/signoff/$design.limits.toml]
if {![regexp {macro_mw = \{([^\}]*)\}} [read $limits] -> entries]} { fail_check "no macro power in the limits" }
close $limits
set macro_power {}
foreach {entry name milliwatts} [regexp -all -inline {(\w+) = ([0-9.]+)} $entries] {
    dict set macro_power $name [expr {$milliwatts * 1e-3}]
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}

# Leave out the drivers of the clock nets, which carry a whole unbuffered clock net each until the tree is built
set drivers {}
foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] 1 }
    }
}
foreach name [dict keys $drivers] {
    set_pdnsim_inst_power -inst $name -power 0
}
puts "Clock drivers left out: [dict size $drivers]"

# Toggle every net at the full-load activity
set_power_activity -global -activity $ir_activity
estimate_parasitics -placement
report_power > $report_dir/power_estimate.rpt

# Feed each rail at its own bumps only, at the slow corner's supply
set supply 0.63
foreach net {VDD VSS} {
    set sources [open $report_dir/$net.vsrc w]
    foreach line [split [read [open $build_dir/pdn/bumps.csv]] \n] {
        if {[regexp {^(\w+), ([-0-9.]+), ([-0-9.]+), ([0-9.]+)} $line -> name x y size] && $name eq $net} {
            puts $sources "$x, $y, $size, [expr {$net eq "VDD" ? $supply : 0.0}]"
        }
    }
    close $sources
    analyze_power_grid -net $net -vsrc $report_dir/$net.vsrc -voltage_file $report_dir/$net.voltage.csv
}
