set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set report_path $::env(CHECK_REPORT)
set work [file rootname $report_path]
file mkdir $work
set bump_pitch [expr {[info exists ::env(BUMP_PITCH)] ? $::env(BUMP_PITCH) : 50.0}]
set bump_pad 16.0
set supply 0.70
set macro_power 0.003
set limit_pct 3.0

# typical views
foreach threshold {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CHECK_DB)
read_sdc $root/constraints/gce_func.sdc
source $platform/setRC.tcl
source $root/flow/layer_rc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros, each at the specification's 3 mW in place of its Liberty's figure
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    lappend macros $inst
  }
}
if {![llength $macros]} {
  error "ir drop: no macro found"
}
set row_bottom 1e9
set row_top 0.0
foreach inst $macros {
  set row_bottom [expr {min($row_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  set row_top [expr {max($row_top, double([[$inst getBBox] yMax]) / $dbu)}]
}

# The feed points model the SoC's bumps above the block. Each rail has bumps on a square pitch, in rows that hold
# both rails half a pitch apart, and one row lies over the middle of the macro row so that the macros have their own.
set bump_row [expr {($row_bottom + $row_top) / 2}]

# M9 straps of each rail
proc straps {block net_name} {
  set found {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $found
}

# Each bump's pad covers a few straps of its rail. Every strap of the rail under the pad is fed at three points
# along the pad, because a single point a bump overstates the drop on the thin M9.
proc feed_points {block net_name x_offset y_offset pitch pad} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / $dbu}]
  set height [expr {double([$die yMax]) / $dbu}]
  set points {}
  set straps [straps $block $net_name]
  set first_row [expr {$y_offset - floor($y_offset / $pitch) * $pitch}]
  for {set y $first_row} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $x_offset} {$x < $width} {set x [expr {$x + $pitch}]} {
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
        if {abs($centre - $x) > $pad / 2} {
          continue
        }
        foreach shift [list [expr {-$pad / 3}] 0 [expr {$pad / 3}]] {
          set point_y [expr {$y + $shift}]
          if {$point_y * $dbu >= $y0 && $point_y * $dbu <= $y1} {
            lappend points [list [format %.3f $centre] [format %.3f $point_y]]
          }
        }
      }
    }
  }
  return $points
}

# Cell power comes from the default activity. IR_MACROS_ONLY leaves the logic at leakage, which shows the macros'
# own share of the drop.
set scenario "default activity"
if {[info exists ::env(IR_MACROS_ONLY)] && $::env(IR_MACROS_ONLY) ne ""} {
  set_power_activity -global -activity 0.0
  set_power_activity -input -activity 0.0
  set scenario "logic at leakage"
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

file delete $report_path
set report_lines {}
lappend report_lines "static drop at the typical corner, $supply V, $bump_pad um bumps every $bump_pitch um a rail, macros [expr {$macro_power * 1000}] mW each, $scenario"
set failed 0
foreach net_name {VDD VSS} x_offset [list [expr {$bump_pitch / 4}] [expr {3 * $bump_pitch / 4}]] {
  set points [feed_points $block $net_name $x_offset $bump_row $bump_pitch $bump_pad]
  if {![llength $points]} {
    error "ir drop: no feed point on an M9 strap of $net_name"
  }
  set source_file $work/$net_name.vsrc
  set source [open $source_file w]
  foreach point $points {
    puts $source "[lindex $point 0], [lindex $point 1], 1.0, [expr {$net_name eq "VDD" ? $supply : 0.0}]"
  }
  close $source

  file delete $work/$net_name.voltage.csv
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $work/$net_name.voltage.csv

  # worst node, overall and in the macro row
  # The feed points are taken from this report, so a voltage file that does not parse stops the run.
  set worst 0.0
  set worst_row 0.0
  set where ""
  set nodes 0
  set unparsed {}
  set voltages [open $work/$net_name.voltage.csv]
  set header [gets $voltages]
  if {[string map {" " ""} $header] ne "Instance,Terminal,Layer,Xlocation,Ylocation,Voltage"} {
    lappend unparsed $header
  }
  while {[gets $voltages line] >= 0} {
    set fields [split [string map {" " ""} $line] ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]] || ![string is double -strict [lindex $fields 4]]
        || ![string is double -strict [lindex $fields 5]]} {
      lappend unparsed $line
      continue
    }
    lassign $fields inst terminal layer x y volts
    incr nodes
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
    if {$y >= $row_bottom && $drop > $worst_row} {
      set worst_row $drop
    }
  }
  close $voltages
  if {[llength $unparsed]} {
    error "ir drop: [llength $unparsed] lines of $work/$net_name.voltage.csv do not parse, the first: [lindex $unparsed 0]"
  }
  if {$nodes == 0} {
    error "ir drop: no node voltage in $work/$net_name.voltage.csv"
  }
  set percent [expr {100.0 * $worst / $supply}]
  set status [expr {$percent <= $limit_pct ? "pass" : "FAIL"}]
  if {$percent > $limit_pct} {
    set failed 1
  }
  lappend report_lines [format "%s  %s worst drop %.2f mV (%.2f%% of %.2f V, limit %.1f%%) at %s, macro row %.2f mV (%.2f%%), %d feed points, %d nodes" \
    $status $net_name [expr {$worst * 1000}] $percent $supply $limit_pct $where [expr {$worst_row * 1000}] \
    [expr {100.0 * $worst_row / $supply}] [llength $points] $nodes]
  lappend report_lines "  sources.$net_name = \[[join [lmap point $points {format {["M9", %s, %s]} {*}$point}] {, }]\]"
}
lappend report_lines [expr {$failed ? "ir drop: FAIL" : "ir drop: pass"}]
set out [open $report_path w]
puts $out [join $report_lines \n]
close $out
puts [join $report_lines \n]
if {$failed} {
  exit 1
}
