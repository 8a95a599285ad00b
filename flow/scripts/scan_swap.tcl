# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set stage_dir $build_dir/scan
file mkdir $stage_dir

read_db $build_dir/floorplan/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { fail_check "port scan_en has no net" }

# Swap every flop that has a scan twin, keeping its name, nets and region
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavor]} continue
    if {![dict exists $scan_twins $base]} {
        if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL|SDF)} $base]} { lappend kept [$inst getName] }
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]$flavor]
    if {$twin eq "NULL"} { fail_check "no scan twin [dict get $scan_twins $base]$flavor" }

    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        if {[dict exists $nets $pin]} { [$flop findITerm $pin] connect [dict get $nets $pin] }
    }
    [$flop findITerm SE] connect $scan_enable

    # The scan twin has QN only, so a flop with Q gets an inverter behind it
    if {[dict exists $nets Q]} {
        set inverted_net [odb::dbNet_create $block ${name}_qn]
        [$flop findITerm QN] connect $inverted_net
        set inverter [odb::dbInst_create $block [$db findMaster INVx2$flavor] ${name}_q]
        [$inverter findITerm A] connect $inverted_net
        [$inverter findITerm Y] connect [dict get $nets Q]
        if {$group ne "NULL"} { $group addInst $inverter }
        incr inverted
    }
    if {$group ne "NULL"} { $group addInst $flop }
    incr swapped
}
puts "Scan swap: $swapped flops swapped, $inverted with an inverter on Q, [llength $kept] without a scan twin kept"
foreach name $kept { puts "  kept $name" }
if {$swapped == 0} { fail_check "no flop was swapped" }

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
