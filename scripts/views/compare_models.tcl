source [file join [file dirname [info script]] liberty.tcl]

set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner $::env(VIEWS_LIBERTY_$corner)
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

# ports compared, by mode: {kind port clock}
set arcs(func) {
  {check pix_in_rgb[0] clk_pix}
  {check pix_in_de clk_pix}
  {output pix_out_rgb[35] clk_pix}
  {check ring_in_data[0] clk_ring}
  {output ring_out_data[0] clk_ring}
}
set arcs(shift) {
  {check scan_in[0] clk_pix}
  {output scan_out[0] clk_pix}
  {check pix_in_rgb[0] clk_pix}
  {output pix_out_rgb[35] clk_pix}
  {check scan_in[15] clk_ring}
  {output scan_out[15] clk_ring}
}

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Setup and hold of an input as the timing model defines them: data delay from the port to the check, less the
# capture clock's latency, plus the check's own margin, worst over every check that the port reaches.
proc check_figure {port clock side edge} {
  set worst ""
  set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach end $ends {
    if {!([$end is_check] || [$end is_gated_clock] || [$end is_latch_check])} continue
    if {[sta::get_name [$end target_clk]] ne $clock} continue
    set path [$end path]
    set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
    set latency [$end target_clk_delay]
    set margin [$end margin]
    set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "no $side check from a $edge at $port against $clock"
  }
  return [ps $worst]
}

# Clock to output: the latest arrival at the port after the launching clock edge, which the path's tag names.
proc output_figure {port clock side edge} {
  set worst ""
  set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 100000 -unique_paths_to_endpoint]
  foreach end $ends {
    if {![$end is_output_delay]} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src} [[$end path] tag] -> launch mark]} {
      error "no launching clock in the tag of the path to $port: [[$end path] tag]"
    }
    if {$launch ne $clock} continue
    set launch_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set value [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time $launch_edge]}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    error "no $side path to a $edge at $port from $clock"
  }
  return [ps $worst]
}

proc figures {mode} {
  set found {}
  foreach arc $::arcs($mode) {
    lassign $arc kind port clock
    foreach edge {rise fall} {
      if {$kind eq "check"} {
        dict set found [list setup $port $clock $edge] [check_figure $port $clock max $edge]
        dict set found [list hold $port $clock $edge] [check_figure $port $clock min $edge]
      } else {
        dict set found [list clock_to_output $port $clock $edge] [output_figure $port $clock max $edge]
      }
    }
  }
  return $found
}

# The models are written with the derates set aside, so the block is timed the same way for the comparison. The
# figures with the mode's derates are kept beside them to show what the top must add for the on-chip variation.
set derated [figures $::env(VIEWS_MODE)]
unset_timing_derate
set plain [figures $::env(VIEWS_MODE)]

set output [open $::env(VIEWS_FIGURES) w]
puts $output "# block timing of gce, mode $::env(VIEWS_MODE), corner $corner, from $::env(VIEWS_DB)"
dict for {key value} $plain {
  lassign $key kind port clock edge
  set load -
  if {$kind eq "clock_to_output"} {
    set load [format %.4f [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]]
  }
  puts $output "$kind $port $clock $edge $value [dict get $derated $key] $load"
}
puts $output "# end, [dict size $plain] arcs"
close $output
