# Liberty timing model of the block at one corner

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(HANDOFF_CORNER)
set suffix [dict get {slow SS fast FF} $corner]
set model_sdc $::env(HANDOFF_SDC)
puts "Timing model: $corner corner, $model_sdc"

# Read this corner alone, with the macros' typical views
foreach vt $vt_flavors {
    foreach group $liberty_groups {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list %VT ${vt}VT _SS_ _${suffix}_] $group]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(HANDOFF_DB)

# Time the routed layout on its extracted parasitics
# The parasitics come first, since the port budgets count from the register nearest the mean clock arrival.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set output_file $::env(HANDOFF_LIBERTY)
file delete -force $output_file
write_timing_model -library_name [file rootname [file tail $output_file]] -cell_name $design $output_file
if {![file exists $output_file]} { fail_check "no model written to $output_file" }
puts "Wrote $output_file"
