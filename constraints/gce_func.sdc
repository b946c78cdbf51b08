source /opt/signoff/sdc.tcl

set pixel_period 909

# clk_pix
create_clock -name clk_pix -period 909 [get_ports clk_pix]
set_clock_uncertainty -setup 27 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan held off
# The functional mode shifts nothing, so scan_en is held low here. The shift mode holds it high and times the chains.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The histogram macro has a typical view only, so its own delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_pix clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 3.0 [all_outputs]

# pixel input, west edge
set pixel_clock [at_mean_arrival clk_pix]
set pixel_inputs [get_ports {pix_in_rgb[*] pix_in_de pix_in_sof pix_in_eol}]
set_input_delay {*}$pixel_clock -max 364 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0 $pixel_inputs

# pixel output, east edge
set pixel_outputs [get_ports {pix_out_rgb[*] pix_out_de pix_out_sof pix_out_eol}]
set_output_delay {*}$pixel_clock -max 409 $pixel_outputs
set_output_delay {*}$pixel_clock -min 0 $pixel_outputs

# register ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports
set pixel_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                               scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$pixel_clock 0 $pixel_scan_in
set_output_delay {*}$pixel_clock 0 $pixel_scan_out
set_input_delay {*}$ring_clock 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock 0 [get_ports {scan_out[15]}]

# Chain data moves only while scan_en is high, and the shift mode times the chain ends against the tester's budget.
# Their setup is therefore cut here. Their hold is kept: with zero delay at the mean clock arrival it is the shift
# mode's hold requirement at the scan ports, and the scan flops' SI hold check does not depend on scan_en, so the
# flow, which repairs this mode, repairs the scan ports' hold as well.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# clock domain crossings
# clk_pix and clk_ring are asynchronous. Their crossings are synchronized toggles and the words that the toggles qualify,
# bounded to one pixel period so that a word settles before its toggle arrives. Hold is cut because the phase is arbitrary.
set_max_delay $pixel_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_max_delay $pixel_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]

# reset inputs
# The resets are asynchronous and enter two-flop synchronizers, so only their delay to the first stage is bounded.
set resets [get_ports {rst_pix_n rst_ring_n}]
set_max_delay $pixel_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
