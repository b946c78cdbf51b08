source [file join [file dirname [info script]] check_design.tcl]

set share 0.55

# stage of a register from its name, or -1 for pixel-path registers outside the stages
# The last rule takes every unit register named after its stage (_sN). The rules before it cover the pipeline
# registers of the top level, the copies kept for fanout and the unit registers named for their use.
proc stage_of {name} {
  set name [string map {/ . \\ {}} $name]
  set rules {
    {^pixel_path\.(?:de|sof|eol|flag)\[(\d+)\]}                      {}
    {^pixel_path\.g_input\[\d+\]\.pixel_copy}                        1
    {^pixel_path\.g_(?:pixel|luma|chroma|exponent|reciprocal)_delay\[(\d+)\]\.} {}
    {^pixel_path\.u_matrix\.g_(?:magnitude|exponent)\[\d+\]\.[ab]_(?:magnitude|exponent)_copy} 4
    {^pixel_path\.u_max_recip\.(?:base|delta|step)_q}                 5
    {^pixel_path\.u_max_recip\.reciprocal}                            6
    {^pixel_path\.u_chroma_recip\.(?:base|delta|step)_q}              6
    {^pixel_path\.u_chroma_recip\.reciprocal}                         7
    {^pixel_path\.u_hue\.g_select\[\d+\]\.select_copy}                9
    {^pixel_path\.hist_chroma\[}                                      10
    {^pixel_path\.u_hue\.hist_sector}                                 10
    {^pixel_path\.u_compress\.g_fraction\[\d+\]\.fraction_copy}       10
    {^pixel_path\.chroma_reciprocal_s14}                             14
    {^pixel_path\.u_gain\.g_gain\[\d+\]\.gain_copy}                  16
    {^pixel_path\.u_gain\.g_mix\[\d+\]\.force_copy}                   17
    {^pixel_path\.u_gain\.pixel_out}                                  last
    {^pixel_path\.(?:coefficient|bypass)}                             -1
    {^pixel_path\.u_table\.(?:g_sector\[\d+\]\.|sol_boundary|tab_done|tab_rdata|table_swap)} -1
    {^pixel_path\.u_\w+\.\w+_s(\d+)(?:\[|\$|$)}                       {}
  }
  foreach {pattern stage} $rules {
    if {[regexp $pattern $name -> number]} {
      return [expr {$stage eq "" ? $number : $stage}]
    }
  }
  return ""
}

# registers by stage
# The DE shift register has one bit a stage, so its length gives the number of stages.
set members [dict create]
set unknown {}
set stages 0
foreach cell [all_registers -cells] {
  set name [string map {/ . \\ {}} [get_full_name $cell]]
  if {[regexp {^pixel_path\.de\[(\d+)\]} $name -> number]} {
    set stages [expr {max($stages, $number)}]
  }
}
if {$stages < 2} {
  puts "stage report: no DE shift register found in the pixel path"
  exit 1
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match pixel_path* [string map {/ .} $name]]} {
    continue
  }
  set stage [stage_of $name]
  if {$stage eq "last"} {
    set stage $stages
  }
  if {$stage eq ""} {
    lappend unknown $name
  } elseif {$stage > $stages} {
    puts "stage report: $name is placed in stage $stage of $stages"
    exit 1
  } elseif {$stage > 0} {
    dict lappend members $stage $cell
  }
}
if {[llength $unknown]} {
  puts "stage report: no stage for [llength $unknown] pixel-path registers, such as [lrange $unknown 0 4]"
  exit 1
}
for {set stage 1} {$stage <= $stages} {incr stage} {
  if {![dict exists $members $stage]} {
    puts "stage report: no registers found for stage $stage"
    exit 1
  }
}

# Paths are taken to the data pins only, so that the scan chain from one stage into the next is never the worst.
set data_pins [dict create]
dict for {stage cells} $members {
  dict set data_pins $stage [get_pins -of_objects $cells -filter "direction == input && name == D"]
}

set period [get_property [get_clocks clk_pix] period]
set limit [expr {$share * $period}]

# worst arrival per stage, measured from the launching register's clock pin
# With ideal clocks the launch is the edge itself. OpenSTA still propagates arrivals to the clock pins then, so
# they are read only once the tree is built.
set rows {}
set failed 0
for {set stage 1} {$stage < $stages} {incr stage} {
  set from [dict get $members $stage]
  set to [dict get $data_pins [expr {$stage + 1}]]
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts "stage report: no timed path from stage $stage to stage [expr {$stage + 1}]"
    exit 1
  }
  set worst -1
  set worst_pin ""
  foreach end $ends {
    set launch 0.0
    if {$::clock_tree_built} {
      set path [$end path]
      set pins [$path pins]
      set launch_pin [lindex $pins [expr {[lsearch -exact $pins [[$path start_path] pin]] + 1}]]
      set clock_path [sta::vertex_worst_arrival_path_rf [lindex [$launch_pin vertices] 0] rise max]
      if {$clock_path eq "NULL"} {
        puts "stage report: no clock arrival at [get_full_name $launch_pin]"
        exit 1
      }
      set launch [$clock_path arrival]
    }
    set arrival [expr {([$end data_arrival_time] - $launch) * 1e12}]
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin [get_full_name [$end pin]]
    }
  }
  set percent [expr {100.0 * $worst / $period}]
  set verdict [expr {$worst >= $limit ? "" : "  under"}]
  if {$worst < $limit} {
    set failed 1
  }
  lappend rows [format "%2d to %-2d  %8.1f  %6.1f   %s%s" $stage [expr {$stage + 1}] $worst $percent $worst_pin $verdict]
}

# report
set lines {}
lappend lines "pixel path stage report, slow corner"
lappend lines "design: [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : $::env(CHECK_NETLIST)}]"
lappend lines "constraints: $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
lappend lines "parasitics: $parasitics"
lappend lines [format "clk_pix period %.0f ps, each internal stage needs a worst arrival of %.0f ps (%.0f%%)" $period $limit [expr {100 * $share}]]
lappend lines ""
lappend lines "stage     arrival  period   endpoint"
lappend lines "             (ps)     (%)"
lappend lines {*}$rows
lappend lines ""
lappend lines "The input stage (ports to stage 1) and the output stage (stage $stages to ports) are judged by the port budgets"
lappend lines "of the sign-off timing, not here."
lappend lines "stage report: [expr {$failed ? "FAIL" : "PASS"}]"

set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ? $::env(CHECK_REPORT) : "$root/build/checks/stage_report.txt"}]
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit $failed
