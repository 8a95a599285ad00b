# Shift group roots

# Sourced by cts.tcl with the placed layout loaded, before the trees are built. Each group of registers gets one root
# multiplexer for each clock. With scan_en at 0 it passes the clock multiplexer's output, so the tree below it is part of the
# balanced fclk or rclk tree. With scan_en at 1 it takes sclk from a tap of one delay line, g steps down for group g.
# scan_en changes only after the last tap has fallen, so the switch cannot glitch; the test-mode constraints time it.

# Read the group of each scan register, and each chain's first register
# Registers outside the chains, the reset synchronizers' first two stages, take group 0, the earliest, since their
# reset inputs are timed against the sclk pin edge.
set group_of {}
set chain_heads {}
set listing [open $build_dir/place/scan_chains.tsv]
while {[gets $listing line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line \t] chain group position register
    dict set group_of $register $group
    if {$position == 0} { dict set chain_heads $chain [list $group $register] }
}
close $listing
puts "Scan registers in the chain listing: [dict size $group_of]"

# Returns the centre of a cell in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Creates a placed cell
proc add_cell {master name location} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { fail_check "could not create $name of $master" }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# Build the delay line next to the sclk pin
set sclk_net [[$block findBTerm sclk] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
set sclk_box [lindex [[$block findBTerm sclk] getBPins] 0]
set sclk_pin [[lindex [$sclk_box getBoxes] 0] xMin]
set core [$block getCoreArea]
set line_location [list [expr {max($sclk_pin, [$core xMin])}] [$core yMin]]
set taps [list $sclk_net]
set line_cells {}
set line_nets {}
set previous $sclk_net
for {set step 1} {$step < $scan_groups} {incr step} {
    for {set cell 0} {$cell < $shift_step_cells} {incr cell} {
        set delay [add_cell $shift_delay_cell shift_delay_${step}_$cell $line_location]
        set output [odb::dbNet_create $block shift_tap_${step}_$cell]
        [$delay findITerm A] connect $previous
        [$delay findITerm Y] connect $output
        lappend line_cells $delay
        lappend line_nets $output
        set previous $output
    }
    lappend taps $previous
}
puts "sclk delay line: [expr {$scan_groups - 1}] steps of $shift_step_cells $shift_delay_cell cells"

# Delay each scan input by its chain's taps
# Every shift port is timed against the sclk pin edge, while a chain's first register takes sclk from its group's tap.
# The same cells ahead of its SI make the scan input follow that clock at every corner, and the shift hold stage pads
# what the root and the tree below it add. The cells stand at the register, so that the port buffer drives the long
# wire and each delay cell a short one.
set input_delay_cells {}
set input_delay_nets {}
dict for {chain head} $chain_heads {
    lassign $head group register
    if {$group == 0} continue
    set head [$block findInst $register]
    if {$head eq "NULL"} { fail_check "$register of the chain listing is not in the layout" }
    set scan_input [$head findITerm SI]
    set previous [$scan_input getNet]
    set location [$head getLocation]
    set region_group [$head getGroup]
    $scan_input disconnect
    for {set cell 0} {$cell < $group * $shift_step_cells} {incr cell} {
        set delay [add_cell $shift_delay_cell scan_in_delay_${chain}_$cell $location]
        if {$region_group ne "NULL"} { $region_group addInst $delay }
        set output [odb::dbNet_create $block scan_in_tap_${chain}_$cell]
        [$delay findITerm A] connect $previous
        [$delay findITerm Y] connect $output
        lappend input_delay_cells $delay
        lappend input_delay_nets $output
        set previous $output
    }
    $scan_input connect $previous
}
puts "Scan input delays: [llength $input_delay_cells] $shift_delay_cell cells"

# Invert scan_en once for every root
set shift_off_net [odb::dbNet_create $block scan_en_inverted]
set inverter [add_cell INVx2_ASAP7_75t_R scan_en_inverter $line_location]
[$inverter findITerm A] connect $scan_en_net
[$inverter findITerm Y] connect $shift_off_net

# Give each group of each clock its root, next to the clock multiplexer
set shift_roots {}
dict for {port mux} $roots {
    set clock_net [[$mux findITerm Y] getNet]
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
        set register [$inst getName]
        set group [expr {[dict exists $group_of $register] ? [dict get $group_of $register] : 0}]
        dict lappend loads $group $iterm
    }
    dict for {group pins} $loads {
        set root [add_cell $shift_root_cell shift_root_${port}_$group [centre $mux]]
        set group_net [odb::dbNet_create $block ${port}_group$group]
        [$root findITerm A1] connect $clock_net
        [$root findITerm A2] connect $shift_off_net
        [$root findITerm B1] connect [lindex $taps $group]
        [$root findITerm B2] connect $scan_en_net
        [$root findITerm Y] connect $group_net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $group_net
        }
        lappend shift_roots $root
        puts "  $port group $group: [llength $pins] registers on [$root getName]"
    }
}

# Buffer scan_en at its port, now that it drives the roots too
insert_buffer -net [$scan_en_net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer \
    -net_name scan_en_buffered
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $port_loads] != 1} { fail_check "scan_en port has [llength $port_loads] loads after its buffer" }
set port_buffer [[lindex $port_loads 0] getInst]
set scan_en_pin [[lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0] xMin]
$port_buffer setLocation [expr {max($scan_en_pin, [$core xMin])}] [$core yMin]
$port_buffer setPlacementStatus PLACED

# Keep the line, the roots and the scan_en port buffer as built
foreach inst [concat $line_cells $input_delay_cells $shift_roots [list $inverter $port_buffer]] {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net [concat $line_nets $input_delay_nets] {
    set_dont_touch [get_nets [$net getName]]
}
