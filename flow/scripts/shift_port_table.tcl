# Shift port table

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(SHIFT_PORTS_STAGE)] ? $::env(SHIFT_PORTS_STAGE) : "port_hold"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$root/flow/sdc/${design}_shift.sdc"}]
set run_name $::env(SHIFT_PORTS_RUN)
set output_file $::env(SHIFT_PORTS_RST)
puts "Shift port table: stage $stage, run $run_name"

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
set database $build_dir/$stage/$design.odb
set spef $build_dir/$stage/$design.spef
foreach file [list $database $spef $shift_sdc] {
    if {![file exists $file]} { fail_check "no file $file" }
}
read_db $database
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]

# Find the shift group of every register clock pin below the four roots
# The database escapes the brackets in instance names, so each pin is keyed by the timer's name, which has none.
set group_of [dict create]
foreach root [$block getInsts] {
    if {![regexp {^shift_root_[a-z]+_([0-9]+)$} [$root getName] -> group]} continue
    set queue [list [[$root findITerm Y] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                dict set group_of "[string map {\\ {}} [$inst getName]]/CLK" $group
            }
        }
    }
}
set groups [lsort -unique [dict values $group_of]]
if {[llength $groups] != $scan_groups} { fail_check "found roots for [llength $groups] groups, not $scan_groups" }
puts "Registers below the shift roots: [dict size $group_of]"

# Returns the sclk arrival at a pin at one corner, midway between early and late, in ps
proc sclk_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(sclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail_check "no sclk arrival at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2.0}
}

# Take the mean sclk arrival of all registers at each corner
foreach corner {slow fast} {
    set total 0.0
    dict for {name group} $group_of {
        set total [expr {$total + [sclk_arrival [get_pins $name] $corner]}]
    }
    dict set mean $corner [expr {$total / [dict size $group_of]}]
    puts [format "Mean sclk arrival at the %s corner: %.1f ps" $corner [dict get $mean $corner]]
}

# Returns the clock pins of the registers that a port reaches or is driven by
proc port_registers {port} {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set clock_pins {}
    foreach cell [lsort -unique [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]] {
        set clock_pin [get_pins -quiet $cell/CLK]
        if {[llength $clock_pin]} { lappend clock_pins $clock_pin }
    }
    return $clock_pins
}

# Time each port against its own register: the latest that an input reaches, the earliest that drives an output
set rows {}
foreach pattern {scan_in* scan_out* fclk_rst_n rclk_rst_n} {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
        set direction [get_property [get_ports $port] direction]
        set clock_pins [port_registers [get_ports $port]]
        if {![llength $clock_pins]} { fail_check "$port reaches no register" }
        set row [list $port $direction]
        foreach corner {slow fast} {
            set chosen ""
            foreach pin $clock_pins {
                set arrival [sclk_arrival $pin $corner]
                if {$chosen eq "" || ($direction eq "input" ? $arrival > $best : $arrival < $best)} {
                    set chosen [get_full_name $pin]
                    set best $arrival
                }
            }
            if {![dict exists $group_of $chosen]} { fail_check "$chosen, the register of $port, is below no shift root" }
            lappend row [dict get $group_of $chosen] $best [expr {$best - [dict get $mean $corner]}]
        }
        if {[lindex $row 2] != [lindex $row 5]} { fail_check "$port has its own register in different groups at SS and FF" }
        puts [format "  %-12s %-6s group %s, %.1f ps at SS (%+.1f), %.1f ps at FF (%+.1f)" {*}[lrange $row 0 4] \
            {*}[lrange $row 6 7]]
        lappend rows $row
    }
}
if {[llength $rows] != 34} { fail_check "[llength $rows] ports in the table, not 34" }

# Write the table as a reStructuredText include
set out [open $output_file.new w]
puts $out ".. Generated by flow/scripts/shift_port_table.tcl (make shift-port-table) from the layout of run\
    $run_name, stage $stage; do not edit."
puts $out ""
puts $out ".. list-table:: Shift ports against their own registers (run $run_name)"
puts $out "   :header-rows: 1"
puts $out ""
foreach heading {Port Direction Group {Arrival at SS (ps)} {Offset at SS (ps)} {Arrival at FF (ps)} {Offset at FF (ps)}} {
    puts $out [expr {$heading eq "Port" ? "   * - $heading" : "     - $heading"}]
}
foreach row $rows {
    lassign $row port direction group slow_arrival slow_offset - fast_arrival fast_offset
    puts $out "   * - ``$port``"
    puts $out "     - $direction"
    puts $out "     - $group"
    puts $out [format "     - %.0f" $slow_arrival]
    puts $out [format "     - %+.0f" $slow_offset]
    puts $out [format "     - %.0f" $fast_arrival]
    puts $out [format "     - %+.0f" $fast_offset]
}
puts $out ""
puts $out [format "The mean sclk arrival of all registers is %.0f ps at SS and %.0f ps at FF (run %s)." \
    [dict get $mean slow] [dict get $mean fast] $run_name]
close $out
file rename -force $output_file.new $output_file
puts "Shift port table: [llength $rows] ports written to $output_file"
