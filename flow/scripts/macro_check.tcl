# Macro legality

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
source $build_dir/floorplan/bands.tcl
lassign $band_macro band_bottom band_top
set halo_dbu [expr {round($macro_halo * $dbu)}]
set faults {}
set outlines {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]

    # Check status, orientation and grid
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set legal {R0}
    if {[$master getSymmetryX]} { lappend legal MX }
    if {[$master getSymmetryY]} { lappend legal MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend legal R180 }
    if {[$master getSymmetryR90]} { lappend legal R90 R270 MXR90 MYR90 }
    if {[$inst getOrient] ni $legal} { lappend faults "$name has orientation [$inst getOrient], not one of $legal" }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid} { lappend faults "$name is off the manufacturing grid" }
    }

    # Check the halo
    set halo [$inst getHalo]
    if {$halo eq "NULL" || $halo eq ""} {
        lappend faults "$name has no halo"
    } elseif {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $halo_dbu} {
        lappend faults "$name has a halo under $macro_halo um"
    }

    # Check that it sits in the macro band, halo included
    set x0 [expr {[$box xMin] - $halo_dbu}]
    set y0 [expr {[$box yMin] - $halo_dbu}]
    set x1 [expr {[$box xMax] + $halo_dbu}]
    set y1 [expr {[$box yMax] + $halo_dbu}]
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < round($band_bottom * $dbu) || $y1 > round($band_top * $dbu)} {
        lappend faults "$name with its halo leaves the macro band"
    }
    foreach {other ox0 oy0 ox1 oy1} $outlines {
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend faults "$name and $other overlap, halos included" }
    }
    lappend outlines $name $x0 $y0 $x1 $y1
}

puts "Macro check: [expr {[llength $outlines] / 5}] macros, [llength $faults] faults"
foreach fault $faults { puts "  $fault" }
if {[llength $outlines] == 0} { fail_check "no macro found" }
if {[llength $faults]} { fail_check "macro legality" }
