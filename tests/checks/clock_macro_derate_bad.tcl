# the first macro's write gate one drive step below its read gate, where its late wclk follows the late rclk and
# its early wclk leads the late rclk at the fast corner
set macros [dict create]
foreach cell [cells_of_master fakeregfile_128x64] {
  dict set macros [get_full_name $cell] $cell
}
set macro [dict get $macros [lindex [lsort [dict keys $macros]] 0]]
set write_clock [get_pins -of_objects $macro -filter "name == wclk"]
lassign [clock_gate_of $write_clock] gate
replace_cell $gate ICGx5p33DC_ASAP7_75t_L
