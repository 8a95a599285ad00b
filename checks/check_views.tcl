# Port timing of the block, flat or through its Liberty model

source [file join [file dirname [info script]] .. flow scripts settings.tcl]

set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set model_sdc $::env(VIEWS_SDC)
set suffix [dict get {slow SS fast FF} $corner]
puts "View timing: $side, $corner corner"

# Named port paths of each interface, with their clocks
set port_paths {
    cluster0_arvalid fclk  cluster0_awaddr[17] fclk  cluster0_rvalid fclk  cluster0_rdata[40] fclk
    ddr_arready fclk       ddr_rdata[5] fclk         ddr_arvalid fclk      ddr_wdata[63] fclk
    sram_rvalid fclk       sram_bvalid fclk          sram_awvalid fclk     sram_wdata[3] fclk
    ring_in_valid rclk     ring_in_data[2] rclk      ring_out_valid rclk   ring_out_data[7] rclk
}
set output_load 5.0

if {$side eq "flat"} {
    # Read this corner alone, with the macros' typical views
    foreach vt $vt_flavors {
        foreach group $liberty_groups {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %VT ${vt}VT _SS_ _${suffix}_] $group]
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
    read_db $::env(VIEWS_DB)
    read_spef $::env(VIEWS_SPEF)
    set ::clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
} elseif {$side eq "model"} {
    # Place the model in a top that passes every port through
    read_liberty $::env(VIEWS_LIBERTY)
    read_verilog $::env(VIEWS_WRAPPER)
    link_design ${design}_top
    create_clock -name fclk -period 1000 [get_ports fclk]
    create_clock -name rclk -period 10000 [get_ports rclk]
    set_propagated_clock [all_clocks]

    # Apply the block's OCV derate to the model's delay arcs
    # The model writes its delays without the derate and its setup and hold checks with it, so the top derates the
    # cell delays as the block's constraints do.
    set derates 0
    set file [open $model_sdc r]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -cell_delay$} $line -> edge factor]} {
            set_timing_derate -$edge $factor -cell_delay
            puts "Derate of the model's delays: -$edge $factor"
            incr derates
        }
    }
    close $file
    if {$derates != 2} { fail_check "found $derates of the two cell delay derates in $model_sdc" }
} else {
    fail_check "VIEWS_SIDE is $side, not flat or model"
}

# Time each named port against an ideal clock edge at the block's clock pin
# Each figure is the period less the slack at a port delay of 0 with no uncertainty, so it does not depend on the
# periods: the setup and hold time of an input, and the latest and earliest clock-to-output delay of an output.
set_clock_uncertainty 0 [all_clocks]
set output_file $::env(VIEWS_FIGURES)
set figures [open $output_file w]
puts $figures "# port clock direction late early late_endpoint early_endpoint"
foreach {port clock} $port_paths {
    set object [get_ports -quiet $port]
    if {![llength $object]} { fail_check "no port $port" }
    set period [get_property [get_clocks $clock] period]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $object
        set from_or_to -from
    } else {
        set_output_delay 0 -clock $clock $object
        set_load $output_load $object
        set from_or_to -to
    }
    set row [list $port $clock $direction]
    set endpoints {}
    foreach path_delay {max min} {
        set path_end [lindex [find_timing_paths $from_or_to $object -path_delay $path_delay] 0]
        if {$path_end eq ""} { fail_check "no $path_delay path $from_or_to $port" }
        set slack [get_property $path_end slack]
        if {$path_delay eq "max"} {
            lappend row [format %.2f [expr {$period - $slack}]]
        } elseif {$direction eq "input"} {
            lappend row [format %.2f [expr {-$slack}]]
        } else {
            lappend row [format %.2f $slack]
        }
        lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
    puts $figures [join [concat $row $endpoints] " "]
    puts [format "  %-20s %-4s %-6s late %9s ps  early %9s ps" {*}$row]
}
close $figures
puts "Wrote $output_file"
