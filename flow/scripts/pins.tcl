# Pin order

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }
    }
    lsort -dictionary -unique $names
}

set die [[ord::get_db_block] getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set slot [expr {$die_width / [llength $port_order]}]
set constrained {}

# Give each AXI port its slot on the north edge, each channel a stretch of it in proportion to its pins
foreach port $port_order {
    set channels {}
    foreach channel $channel_order {
        dict set channels $channel [port_names ${port}_${channel}*]
    }
    set total [tcl::mathop::+ {*}[lmap {channel names} $channels {llength $names}]]
    if {$total == 0} { fail_check "no pins for port $port" }
    set left [expr {[lsearch $port_order $port] * $slot}]
    dict for {channel names} $channels {
        set right [expr {$left + $slot * [llength $names] / $total}]
        set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $left $right]
        puts [format "  %-10s %-3s %4d pins, x %.2f to %.2f um" $port $channel [llength $names] $left $right]
        lappend constrained {*}$names
        set left $right
    }
}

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
