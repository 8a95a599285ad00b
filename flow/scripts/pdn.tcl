# Power grid

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/pdn
file mkdir $stage_dir

read_db $build_dir/scan/$design.odb
source $build_dir/floorplan/bands.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, a mesh up to M7, and the bump straps on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width_top -pitch $strap_pitch_top -offset 2.5
# Place the bump columns 50 um apart about the core's centre, and start an M9 VDD strap under the first
set columns [expr {int(($core_x1 - $core_x0 - $bump_strap_width) / $bump_pitch) + 1}]
set first_x [expr {round((($core_x0 + $core_x1) / 2 - ($columns - 1) * $bump_pitch / 2) * 100) / 100.0}]
set top_offset [expr {fmod($first_x - $core_x0, $bump_strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -pitch $bump_strap_pitch -offset $top_offset

# Join the layers. The cut pitches on V6 and V8 keep the via arrays within the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap every macro from its M4 pins up to M9. Each macro carries its own M7 straps, because the core's M7 pitch is
# wider than the narrow macros and could miss one net over them. The grid's halo is half the rows' cut, so that the
# core straps still reach the first rail beside each macro.
# The edge that holds the signal pins lies midway between two M5 straps and between two M7 straps. With M5 straps
# every 0.54 um, one stood 0.19 um inside that edge and the router could not take the pins up from M4.
proc pin_edge_offset {inst pitch strap shift} {
    global dbu
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set edge [expr {[$inst getOrient] eq "MY" ? $width : 0.0}]
    set gap [expr {($pitch / 2 - $strap) / 2}]
    set start [expr {fmod($edge + $gap, $pitch / 2)}]
    expr {$start + $shift}
}
set pin_edge_gaps {M5 0.432 M7 0.268}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set grid macro_[$inst getName]
    define_pdn_grid -name $grid -macro -instances [$inst getName] -halo [list [expr {$macro_halo / 2}]] -grid_over_pg_pins \
        -voltage_domains CORE -starts_with POWER
    add_pdn_stripe -grid $grid -layer M5 -width 0.216 -pitch 2.16 -offset [pin_edge_offset $inst 2.16 0.216 0.108]
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch 2.16 -offset [pin_edge_offset $inst 2.16 0.544 0.272]
    add_pdn_stripe -grid $grid -layer M8 -width 1.2 -pitch 5.0 -offset 1.0
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# Check that no vertical strap comes near the edge that holds a macro's signal pins
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [set layer [[$wire getTechLayer] getName]] ni {M5 M7}} continue
                if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
                set gap [expr {max([$wire xMin] - $edge, $edge - [$wire xMax]) / double($dbu)}]
                if {$gap < [dict get $pin_edge_gaps $layer] - 0.01} {
                    fail_check [format "%s strap of %s is %.3f um from the pin edge of %s" $layer $net $gap [$inst getName]]
                }
            }
        }
    }
}

# Find the M9 straps of a supply net, each as its centre in x and its extent in y
proc top_straps {net_name} {
    global block dbu bump_strap_width
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            # Narrower pieces near the core's sides are not straps that a bump can sit on
            if {[$wire xMax] - [$wire xMin] < round($bump_strap_width * $dbu)} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
    return $straps
}

# Put the bumps on a 50 um grid with one row centred on the macro band, VDD and VSS in alternate columns
set straps [dict create VDD [top_straps VDD] VSS [top_straps VSS]]
lassign $band_macro band_bottom band_top
set row_middle [expr {($band_bottom + $band_top) / 2}]
set rows {}
for {set y [expr {$row_middle - floor(($row_middle - $core_y0) / $bump_pitch) * $bump_pitch}]} {$y <= $core_y1} \
        {set y [expr {$y + $bump_pitch}]} {
    lappend rows $y
}
set bumps {}
foreach net {VDD VSS} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
}
set vsrc [open $stage_dir/bumps.csv w]
puts $vsrc "# Written by flow/scripts/pdn.tcl: net, x, y, pad size in um"
foreach y $rows {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        set want [expr {$first_x + $column * $bump_pitch}]
        set pad_bottom [expr {max($y - $bump_pad / 2, $core_y0)}]
        set pad_top [expr {min($y + $bump_pad / 2, $core_y1)}]
        set x ""
        foreach strap [dict get $straps $net] {
            lassign $strap centre bottom top
            if {$bottom <= $pad_bottom && $top >= $pad_top && ($x eq "" || abs($centre - $want) < abs($x - $want))} {
                set x $centre
            }
        }
        if {$x eq "" || abs($x - $want) > 0.005} { fail_check "no $net strap centred under the bump at ($want, $y), nearest at '$x'" }
        set pin [odb::dbBPin_create [$block findBTerm $net]]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] \
            [expr {round(($x - $bump_strap_width / 2) * $dbu)}] [expr {round($pad_bottom * $dbu)}] \
            [expr {round(($x + $bump_strap_width / 2) * $dbu)}] [expr {round($pad_top * $dbu)}]
        $pin setPlacementStatus FIRM
        puts $vsrc [format "%s, %.3f, %.3f, %.1f" $net $x $y $bump_pad]
        lappend bumps $net
    }
}
close $vsrc
puts "Bumps: [llength [lsearch -all $bumps VDD]] VDD and [llength [lsearch -all $bumps VSS]] VSS in [llength $rows] rows"

# Count supply pins left without a net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr loose
        }
    }
}
puts "Supply pins without a net: $loose"
if {$loose} { fail_check "$loose supply pins are not connected" }

# Check that each supply net is one connected grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $stage_dir/$net.grid.rpt} message]} {
        fail_check "power grid of $net: $message"
    }
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
