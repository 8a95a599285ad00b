# Static drop of a routed or gridded layout, for judging grid changes before a sign-off run
#
# Reads a DEF with the kit's LEFs, gives every layer the resistance per square that sign-off's IR log gives, loads each
# macro with the power that run F3's power check gave it (the limits' 3.0 or 2.0 mW, and the Liberty power of its
# activity), and each other instance with the power of a table (a sign-off power run's instances.tsv), and solves one
# supply net, fed at the net's M9 bump pins.
#
# Environment: DROP_DEF (layout), DROP_NET (VDD or VSS), DROP_OUT (voltage CSV), PLATFORM_DIR, and optionally
# DROP_POWER (instance powers, TSV with the total in watts in the last column) and DROP_ZERO (layers whose resistance
# is taken as nothing, to find where the drop lies).
# This is no sign-off: it only ranks grid changes. Run F3's layout read 3.57% here, as sign-off did.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Resistance per square, and per cut for the via layers, as sign-off's IR log lists them
set zero [expr {[info exists ::env(DROP_ZERO)] ? $::env(DROP_ZERO) : ""}]
foreach {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                      M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
    [$tech findLayer $layer] setResistance [expr {$layer in $zero ? 1e-4 : $ohms}]
}

# Instance powers: the table's, and for each macro run F3's
set powers {}
if {[info exists ::env(DROP_POWER)] && $::env(DROP_POWER) ne ""} {
    set table [open $::env(DROP_POWER)]
    gets $table
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields end] > 0} { dict set powers [lindex $fields 0] [lindex $fields end] }
    }
    close $table
}
set macro_mw {fakeregfile_128x64 3.8915 fakeram_256x64 3.1289 fakeram7_256x32 2.1289}
set loaded 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $macro_mw $master] * 1e-3}]
    } elseif {[dict exists $powers $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
    } else {
        continue
    }
    incr loaded
}
puts "Instances loaded: $loaded"

foreach net {VDD VSS} { set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}] }
analyze_power_grid -net $::env(DROP_NET) -voltage_file $::env(DROP_OUT)
