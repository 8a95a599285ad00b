# Late fclk leaf

# Put one fclk register behind eight extra buffers, close to 200 ps late at the slow corner
foreach pin [all_registers -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text [list report_arrival $pin]
    if {[string match "*(fclk ^)*" $text]} break
}
set pin_name [get_full_name $pin]
for {set step 0} {$step < 8} {incr step} {
    insert_buffer -load_pins $pin_name -buffer_cell BUFx2_ASAP7_75t_R -buffer_name late_leaf -net_name late_leaf
}
puts "Moved $pin_name behind 8 buffers"
