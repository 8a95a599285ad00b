# LEF abstract of the block

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Write the tool's abstract, with every occupied layer blocked over the whole die
set output_file $::env(HANDOFF_LEF)
set draft $output_file.draft
write_abstract_lef -bloat_occupied_layers $draft

# Collect the supply straps of each net on M8 and M9
# The abstract carries only the supply pins' bump pads, so the straps that the top's grid lands on are taken from
# the special wiring instead.
set supply_layers {M8 M9}
set digits [expr {int(ceil(log10($dbu)))}]
proc micron {value} {
    global dbu digits
    return [format %.${digits}f [expr {double($value) / $dbu}]]
}
set supply_pins {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} { fail_check "no special net $net_name" }
    set shapes [dict create]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} continue
            dict set shapes $layer [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]] 1
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $shapes $layer]} { fail_check "$net_name has no strap on $layer" }
        puts "Supply pin $net_name: [dict size [dict get $shapes $layer]] shapes on $layer"
    }
    set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
    set text "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
    foreach layer $supply_layers {
        append text "      LAYER $layer ;\n"
        foreach rect [dict keys [dict get $shapes $layer]] {
            append text "        RECT  [join $rect { }] ;\n"
        }
    }
    append text "    END\n  END $net_name\n"
    lappend supply_pins $text
}

# Rewrite the abstract with those supply pins and obstructions on M1 to M7 only
set signal_obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set input [open $draft r]
set output [open $output_file w]
set section header
set kept_obstructions {}
set supply_written 0
while {[gets $input line] >= 0} {
    if {[regexp {^  PIN (VDD|VSS)$} $line]} {
        set section supply
        continue
    }
    if {$section eq "supply"} {
        if {[regexp {^  END (VDD|VSS)$} $line]} { set section pins }
        continue
    }
    if {$line eq "  OBS"} {
        puts -nonewline $output [join $supply_pins ""]
        set supply_written 1
        set section obstruction
        puts $output $line
        continue
    }
    if {$section eq "obstruction"} {
        if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
            set keep [expr {$layer in $signal_obstruction_layers}]
            if {$keep} {
                lappend kept_obstructions $layer
                puts $output $line
            }
            continue
        }
        if {[regexp {^\s+RECT } $line]} {
            if {$keep} { puts $output $line }
            continue
        }
        if {$line eq "  END"} { set section end }
    }
    puts $output $line
}
close $input
close $output
file delete $draft

if {!$supply_written} { fail_check "the abstract has no obstruction section to put the supply pins ahead of" }
if {[lsort $kept_obstructions] ne [lsort $signal_obstruction_layers]} {
    fail_check "the abstract blocks [lsort $kept_obstructions], not M1 to M7"
}
puts "Wrote $output_file: die [micron [[$block getDieArea] dx]] by [micron [[$block getDieArea] dy]] um,\
    [llength [$block getBTerms]] pins, obstructions on [join $kept_obstructions {, }]"
