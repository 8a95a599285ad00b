# Late port register

# Put the first register that cluster0_awvalid reaches behind eight extra buffers on its clock pin
foreach pin [get_fanout -from [get_ports cluster0_awvalid] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} break
}
set pin_name [get_full_name $cell]/CLK
for {set step 0} {$step < 8} {incr step} {
    insert_buffer -load_pins $pin_name -buffer_cell BUFx2_ASAP7_75t_R -buffer_name late_port_clock -net_name late_port_clock
}
puts "Moved $pin_name behind 8 buffers"
