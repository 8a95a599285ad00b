# Pin order

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
    }
    lsort -dictionary -unique $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set constrained {}

# Read the north pin order
set order_file [file join $root flow pins ${design}_north_pins.csv]
set handle [open $order_file]
set north_pins {}
while {[gets $handle line] >= 0} {
    if {[regexp {^# die_width_um ([0-9.]+)} $line -> width] && abs($width - $die_width) > 0.0005} {
        set message [format "the pin order is for a die %.3f um wide, this die is %.3f um" $width $die_width]
        # A trial netlist (another parameter, a planted fault) gets another die, on which the order still places
        if {[info exists ::env(PIN_ORDER_OTHER_DIE)] && $::env(PIN_ORDER_OTHER_DIE) eq "1"} {
            puts "WARNING: $message; placing the pins of the order all the same"
        } else {
            fail_check $message
        }
    }
    if {[string match #* $line] || [string match port,* $line]} continue
    lassign [split $line ,] port channel signal bit direction layer x
    lappend north_pins [expr {$bit eq "" ? "${port}_$signal" : "${port}_$signal\[$bit\]"}] $layer $x
}
close $handle
if {![info exists width]} { fail_check "$order_file gives no die width" }

# Place every north pin on its own track
set pin_sizes {M5 {0.024 0.084} M7 {0.032 0.070}}
foreach layer [dict keys $pin_sizes] {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
    dict set tracks $layer [list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]]
}
foreach {name layer x} $north_pins {
    if {![llength [get_ports -quiet $name]]} { fail_check "pin order names $name, which the netlist lacks" }
    lassign [dict get $tracks $layer] origin step
    set steps [expr {($x - $origin) / $step}]
    if {abs($steps - round($steps)) > 0.001} { fail_check "$name at x $x um is off the $layer tracks" }
    if {$x > $die_width} { fail_check "$name at x $x um lies beyond the die" }
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size [dict get $pin_sizes $layer] \
        -force_to_die_boundary
    lappend constrained $name
}
puts "Placed [expr {[llength $north_pins] / 3}] north pins from $order_file"

# Put the fault and ring ports on the west edge
set west [port_names $west_ports]
set_io_pin_constraint -pin_names $west -region left:*
lappend constrained {*}$west

# Put clocks, resets and test ports on the south edge
set south [port_names $south_ports]
set_io_pin_constraint -pin_names $south -region bottom:*
lappend constrained {*}$south

# Leave no port to chance
set loose {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $constrained} { lappend loose [get_full_name $port] }
}
if {[llength $loose]} { fail_check "ports without a side: [lrange $loose 0 9]" }

place_pins -hor_layers $side_layers -ver_layers $north_layers
