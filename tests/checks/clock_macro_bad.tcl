# rclk of the first macro by name behind three more buffers, so that its wclk arrives first
set macros [dict create]
foreach cell [cells_of_master fakeregfile_128x64] {
  dict set macros [get_full_name $cell] $cell
}
set macro [dict get $macros [lindex [lsort [dict keys $macros]] 0]]
set read_clock [get_pins -of_objects $macro -filter "name == rclk"]

foreach step {1 2 3} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $read_clock -buffer_name rclk_delay_$step
}
