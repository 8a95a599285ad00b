# Congestion picture

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/groute

read_lef $tech_lef
foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $stage_dir/$design.def
set block [ord::get_db_block]

# Mark each overflowing gcell of the final global route as an M3 obstruction in this session
# The DEF carries no global routes, so the router's own congestion report is drawn. M3 holds no power straps, and the
# marks are widened to 2 um to be seen at the scale of the die.
set scale [$block getDbUnitsPerMicron]
set mark_layer [[ord::get_db_tech] findLayer M3]
set report [open $stage_dir/reports/congestion_repaired.rpt]
set marks 0
set worst 0
while {[gets $report line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> tracks]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    odb::dbObstruction_create $block $mark_layer [expr {round(($x - 1) * $scale)}] [expr {round(($y - 1) * $scale)}] \
        [expr {round(($x + 1) * $scale)}] [expr {round(($y + 1) * $scale)}]
    incr marks
    if {$tracks > $worst} {
        set worst $tracks
        set worst_place [list $x $y]
    }
}
close $report
puts "Overflowing gcells marked: $marks"
if {!$marks} { puts "No overflow to show" }

# Show the marks over the bands and macro halos, with the cells and the other layers hidden
set options {}
foreach layer {M1 M2 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Instances/* false} -display_option {Misc/Regions true}
save_image -width 2400 {*}$options $stage_dir/congestion.png

# Show the surroundings of the worst gcell at full detail
if {$marks} {
    lassign $worst_place x y
    save_image -area [list [expr {$x - 35}] [expr {$y - 20}] [expr {$x + 35}] [expr {$y + 20}]] -width 1400 {*}$options \
        $stage_dir/congestion_worst.png
}
