# Layout settings

# Design and inputs
set design teslin_xbar
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$root/flow/sdc/${design}_func.sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# Libraries, slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {R L SL}
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}
set liberty_groups {AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz
    SIMPLE_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib}

# Floorplan
set utilization 0.53
set aspect_ratio 1.6
set site asap7sc7p5t
set row_height 0.27
set core_margin_y 2.16
set core_margin_x [expr {$aspect_ratio * $core_margin_y}]
set macro_halo 1.0
set macro_channel 4.32
set macro_pin_offset 0.024
set macro_grid_x 0.432
set macro_grid_y 0.048
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Bands and their contents, north to south
set port_order {cluster0 cluster1 ddr sram dma bridge}
set channel_order {aw w b ar r}
set main_copy u_main
set shadow_copy u_shadow
# The main copy's port stages and both lag stages share the port band, and so the main copy's region
set port_band_cells {{u_main[./]g_(initiator|target)\[[0-9]+\][./]u_[a-z]+_skid[./]} shadow_inputs main_delayed inject_mask}
set unnamed_cells {^_[0-9]+_$}
set spread_fanout 64

# Pins
set north_layers {M5 M7}
set side_layers {M4 M6}
set west_ports {fault_* ring_*}
set south_ports {fclk rclk sclk fclk_rst_n rclk_rst_n test_mode scan_en scan_in* scan_out*}

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Fill
set filler_cells [concat {*}[lmap vt $vt_flavors { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# Power grid
set bump_pitch 50.0
set bump_pad 16.0
# M8 and M9 straps of each net every 5 um, 1.5 um wide, so that straps 1.0 um apart meet the wide-metal spacing. At
# 1.6 um every 10 um, M9 carried most of the drop between the bumps and the macros (run F3: 3.6% and 4.1%).
set strap_pitch_top 5.0
set strap_width_top 1.5
# M9 straps of each net every 4 um, just under 1 um wide to keep the narrow spacing of 0.5 um. Then 50 um is an odd
# number of half pitches, so bump columns 50 um apart land on straps of alternate nets.
set bump_strap_pitch 4.0
set bump_strap_width 0.99
set ir_activity 0.25

# Scan
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_chains 16
set scan_groups 4
# SLVT delay cells of about 28 ps at FF and 45 ps at SS, so each step between groups is about 490 ps at FF and 830 ps at SS with its wires
set shift_delay_cell HB4xp67_ASAP7_75t_SL
set shift_step_cells 16
set shift_root_cell AO22x2_ASAP7_75t_R

# Placement
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the kit's views
proc read_libraries {{with_lef 1}} {
    global tech_lef vt_flavors macro_masters liberty_groups platform_dir
    if {$with_lef} {
        read_lef $tech_lef
        foreach vt $vt_flavors {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro $macro_masters {
            read_lef $platform_dir/lef/$macro.lef
        }
    }
    foreach vt $vt_flavors {
        foreach group $liberty_groups {
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %VT ${vt}VT] $group]
        }
    }
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
}

# Stop the run on a failed check
proc fail_check {message} {
    puts "FAILED: $message"
    exit 1
}

set_thread_count $threads
