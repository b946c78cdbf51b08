source [file join [file dirname [info script]] check_design.tcl]

set clocks {clk_pix clk_ring}
set corner_name [expr {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne "" ? $::env(CHECK_CORNER) : "slow"}]
set report "$root/build/checks/clock_report_$corner_name.txt"
if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  set report $::env(CHECK_REPORT)
}

# Signoff judges the slew at the registers' clock pins at the typical corner only, against its ASAP7 bar.
set signoff_slew_corner typical
set signoff_slew 60.0

set lines {}
lappend lines "clock report, $corner_name corner"
lappend lines "design: [project_path $::env(CHECK_DB)]"

set report_name "clock report"

# libraries of the corner
set library [get_name [get_property [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] library]]
set library_corner [dict get {slow SS typical TT fast FF} $corner_name]
lappend lines "libraries: $library and the others of its corner"
if {![string match *_${library_corner}_* $library]} {
  give_up "The $corner_name corner needs the kit's $library_corner libraries, but $library is loaded."
}
lappend lines "constraints: [project_path $sdc], clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
lappend lines "parasitics: [expr {$spef eq "" ? $parasitics : "extracted from [project_path $spef]"}]"
if {!$::clock_tree_built} {
  give_up "The database has no clock tree."
}

# pins of a tree, from the port through buffers, inverters and clock gates to the sinks
# The tree builder's dummy loads have no output net, so the walk stops at them.
proc tree_pins {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [get_nets [[[$block findBTerm $port] getNet] getName]]
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      lappend found $pin
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {![sta::is_clock $output]} {
          continue
        }
        set net [get_nets -quiet -of_objects $output]
        if {$net ne "" && $net ne "NULL"} {
          lappend found $output
          lappend next $net
        }
      }
    }
    set nets $next
  }
  return $found
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    give_up "No clock arrival at [get_full_name $pin]."
  }
  return $arrival
}

proc early_arrival {pin} {
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival]} {
    give_up "No early clock arrival at [get_full_name $pin]."
  }
  return $arrival
}

# pins of the clock path to a pin, from the pin back through clock gates, buffers and inverters
proc clock_path {pin} {
  set path [list [get_full_name $pin]]
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return $path
    }
    lappend path [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set pin [get_pins -of_objects $cell -filter "name == CLK"]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      return $path
    }
    lappend path [get_full_name $pin]
  }
}

proc spread {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# insertion delay at registers and macros
# Registers come from the timer's list. Each macro has a read and a write clock pin, and both are taken from the tree.
set arrival_rows {}
set macro_rows {}
set sinks [dict create]
foreach clock $clocks {
  dict set tree $clock [tree_pins $clock]
  set register_arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend register_arrivals [late_arrival $pin]
      dict set sinks [get_full_name $pin] 1
    }
  }
  if {![llength $register_arrivals]} {
    give_up "No register is clocked by $clock."
  }
  lassign [spread $register_arrivals] low median high
  dict set register_spread $clock [expr {$high - $low}]
  lappend arrival_rows [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock registers \
    [llength $register_arrivals] $low $median $high [expr {$high - $low}]]

  set macro_arrivals {}
  foreach pin [dict get $tree $clock] {
    if {[get_property $pin direction] eq "input" && [get_property [get_cells -of_objects $pin] is_memory]} {
      set arrival [late_arrival $pin]
      lappend macro_arrivals $arrival
      dict set sinks [get_full_name $pin] 1
      lappend macro_rows [format "%-45s %-9s %8.1f %+9.1f" [get_full_name $pin] $clock $arrival \
        [expr {$arrival - $median}]]
    }
  }
  if {[llength $macro_arrivals]} {
    lassign [spread $macro_arrivals] low median high
    lappend arrival_rows [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $clock "macro pins" \
      [llength $macro_arrivals] $low $median $high [expr {$high - $low}]]
  }
}

# worst local skew on timed paths
# report_clock_skew gives each clock's worst pair of launching and capturing clock pins, with the clock uncertainty
# and the common path pessimism removal counted into the skew.
set skews [dict create]
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    regexp {^Clock (\S+)$} $line -> clock
    regexp {source latency (\S+)} $line -> launch
    regexp {target latency (\S+)} $line -> capture
    if {[regexp {^\s*([-\d.]+) clock uncertainty$} $line -> value]} {
      dict set uncertainties $clock $check $value
    }
    if {[regexp "^\\s*(\[-\\d.\]+) $check skew$" $line -> skew]} {
      dict set skews $clock $check [list $skew $launch $capture]
    }
  }
}
set skew_rows {}
foreach clock $clocks {
  foreach check {setup hold} {
    if {![dict exists $skews $clock $check]} {
      give_up "No $check skew for $clock from report_clock_skew."
    }
    lassign [dict get $skews $clock $check] skew launch capture
    lappend skew_rows [format "%-9s %-6s %8.1f   %s to %s" $clock $check $skew $launch $capture]
  }
}

# slew limits of the timer, from Liberty's max_transition or the SDC's set_max_transition where tighter
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set over_limit [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
    dict set over_limit $pin $limit
  } elseif {[string trim $line] ni {"" "max slew"} && ![regexp {^(Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
    give_up "Unparsed line in the output of report_check_types: $line"
  }
}

# slew over every pin of each tree
set slew_rows {}
set failures {}
foreach clock $clocks {
  set pins [dict get $tree $clock]
  set worst -1
  set worst_sink -1
  foreach pin $pins {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      give_up "No slew at $name."
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {[dict exists $sinks $name] && $slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin $name
    }
    if {[dict exists $over_limit $name]} {
      lappend failures [list $slew [format "%-9s %-45s %8.1f  over the timer's limit of %.1f ps" \
        $clock $name $slew [dict get $over_limit $name]]]
    }
    if {$corner_name eq $signoff_slew_corner && [dict exists $sinks $name] && $slew > $signoff_slew} {
      lappend failures [list $slew [format "%-9s %-45s %8.1f  over signoff's clock slew limit of %.0f ps" \
        $clock $name $slew $signoff_slew]]
    }
  }
  lappend slew_rows [format "%-9s %-10s %6d %8.1f   %s" $clock "all pins" [llength $pins] $worst $worst_pin]
  lappend slew_rows [format "%-9s %-10s %6s %8.1f   %s" $clock "sinks" "" $worst_sink $worst_sink_pin]
}

# macro read and write clocks, and the gates that drive them
# The solver reads and clears a word on one edge and relies on the macro reading first, so a macro whose wclk
# arrives before its rclk returns the cleared word. Neither Liberty nor a zero-delay simulation shows it. The order
# is judged from the point where the two clock paths part, the early wclk against the late rclk. The last pin they
# share drives one net to both branches, and the timer gives each branch the whole wire, so the part of that wire
# up to the nearer of the two branch pins is counted as shared too.
set macro_master fakeregfile_128x64
set macros [dict create]
foreach cell [cells_of_master $macro_master] {
  dict set macros [get_full_name $cell] $cell
}
if {![dict size $macros]} {
  give_up "No macro of cell $macro_master."
}

# The timer gives a pin's slew between its own cell's thresholds, 20 and 80% for the macro and 10 and 90% for the
# kit's cells, so macro pin slews are scaled to the cells' measure before any limit.
lassign [slew_thresholds $platform/lib/NLDM/$macro_master.lib] macro_lower macro_upper
lassign [slew_thresholds [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${library_corner}_nldm_*.lib.gz] 0]] \
  cell_lower cell_upper
set slew_scale [expr {double($cell_upper - $cell_lower) / ($macro_upper - $macro_lower)}]

set order_rows {}
set order_failures {}
set gate_rows {}
foreach macro [lsort [dict keys $macros]] {
  set arrivals [dict create]
  set paths [dict create]
  foreach port {rclk wclk} {
    set pin [get_pins -quiet -of_objects [dict get $macros $macro] -filter "name == $port"]
    if {$pin eq ""} {
      give_up "Macro $macro has no pin $port."
    }
    set name [get_full_name $pin]
    dict set arrivals $port [late_arrival $pin]
    dict set arrivals ${port}_early [early_arrival $pin]
    dict set paths $port [clock_path $pin]
    set timer_slew [get_property $pin slew_max]
    if {![string is double -strict $timer_slew]} {
      give_up "No slew at $name."
    }
    set slew [expr {$timer_slew * $slew_scale}]

    # A tree pin whose unscaled slew is over the limit is listed already.
    set listed [expr {[dict exists $sinks $name] && $timer_slew > $signoff_slew}]
    if {$corner_name eq $signoff_slew_corner && $slew > $signoff_slew && !$listed} {
      lappend failures [list $slew [format "%-9s %-45s %8.1f  over signoff's clock slew limit of %.0f ps, scaled" \
        macro $name $slew $signoff_slew]]
    }

    lassign [clock_gate_of $pin] gate buffers driver
    if {$gate eq ""} {
      set driven_by [expr {$driver eq "" ? "a port" : "[get_full_name $driver] ([get_property $driver ref_name])"}]
      lappend gate_rows [format "%-40s %6.1f %9s %9s %8s  none, driven by %s" $name $slew - - - $driven_by]
      continue
    }
    set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
    set gate_output [get_pins -of_objects $gate -filter "direction == output"]
    set gate_slew [get_property $gate_output slew_max]
    if {![string is double -strict $gate_slew]} {
      give_up "No slew at [get_full_name $gate_output]."
    }
    lappend gate_rows [format "%-40s %6.1f %9.1f %9.1f %8d  %s" $name $slew [late_arrival $gate_clock] $gate_slew \
      $buffers [get_full_name $gate]]
  }
  set common ""
  set read_path [dict get $paths rclk]
  set write_path [dict get $paths wclk]
  for {set index 1} {$index < [llength $read_path]} {incr index} {
    set position [lsearch -exact $write_path [lindex $read_path $index]]
    if {$position > 0} {
      set common [get_pins [lindex $read_path $index]]
      set read_branch [get_pins [lindex $read_path [expr {$index - 1}]]]
      set write_branch [get_pins [lindex $write_path [expr {$position - 1}]]]
      break
    }
  }
  if {$common eq ""} {
    give_up "The clock paths to rclk and wclk of $macro share no pin."
  }

  # from the branch pins, with the longer branch wire's excess counted on its own side
  set read_delay [expr {[dict get $arrivals rclk] - [late_arrival $read_branch]}]
  set write_delay [expr {[dict get $arrivals wclk_early] - [early_arrival $write_branch]}]
  if {[late_arrival $read_branch] > [late_arrival $write_branch]} {
    set read_delay [expr {$read_delay + [late_arrival $read_branch] - [late_arrival $write_branch]}]
  } else {
    set write_delay [expr {$write_delay + [early_arrival $write_branch] - [early_arrival $read_branch]}]
  }
  set difference [expr {$write_delay - $read_delay}]
  set row [format "%-40s %8.1f %8.1f %+8.1f %8.1f %8.1f %+8.1f  %s" $macro [dict get $arrivals rclk] \
    [dict get $arrivals wclk] [expr {[dict get $arrivals wclk] - [dict get $arrivals rclk]}] $read_delay $write_delay \
    $difference [get_full_name $common]]
  if {$difference < 0} {
    append row "  FAIL"
    lappend order_failures $row
  }
  lappend order_rows $row
}

# clk_pix skew against the stage budget
# The stage budget counts 20 ps of skew beside the clock uncertainty, so the uncertainty that report_clock_skew and
# every path end add is taken out again. Scan hops are left out, since they are timed for the shift mode. This is
# reported, not judged.
set stage_clock clk_pix
set stage_skew 20.0
set stage_registers {}
foreach cell [all_registers -cells -clock $stage_clock] {
  if {![get_property $cell is_memory]} {
    lappend stage_registers $cell
  }
}
set stage_rows {}
set spread_value [dict get $register_spread $stage_clock]
lappend stage_rows [format "%-38s %8.1f  %s" "register arrival spread, max less min" $spread_value \
  [expr {$spread_value > $stage_skew ? "over" : "within"}]]
foreach check {setup hold} {
  if {![dict exists $uncertainties $stage_clock $check]} {
    give_up "No $check uncertainty for $stage_clock from report_clock_skew."
  }
  set uncertainty [dict get $uncertainties $stage_clock $check]
  set worst ""
  foreach end [find_timing_paths -from $stage_registers -to $stage_registers -path_delay [dict get {setup max hold min} $check] \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property [$end pin] lib_pin_name] eq "SI"} {
      continue
    }
    set skew [expr {[$end clk_skew] * 1e12 - $uncertainty}]
    if {$worst eq "" || ($check eq "setup" ? $skew > [lindex $worst 0] : $skew < [lindex $worst 0])} {
      set worst [list $skew [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
  }
  if {$worst eq ""} {
    give_up "No $check path between $stage_clock registers."
  }
  lassign $worst skew launch capture
  lappend stage_rows [format "%-38s %8.1f  %-6s  %s to %s" "worst register to register $check skew" $skew \
    [expr {abs($skew) > $stage_skew ? "over" : "within"}] $launch $capture]
}

# report
lappend lines ""
lappend lines "Arrivals are late arrivals of the rising edge with the SDC's derates, early ones where so named. Times are in ps."
lappend lines ""
lappend lines "clock     sinks        pins      min   median      max     skew"
lappend lines {*}$arrival_rows
lappend lines ""
lappend lines "macro clock pin                               clock      arrival  from register median"
lappend lines {*}$macro_rows
lappend lines ""
lappend lines "macro read and write clock order, from the point where the two clock paths part"
lappend lines "Rclk and wclk are late arrivals, and late is their difference. Read is the late delay to rclk and write the"
lappend lines "early delay to wclk, each from its branch pin on the net of the last shared pin, with the longer branch"
lappend lines "wire's excess on its own side. Margin is write less read."
lappend lines "macro                                        rclk     wclk     late     read    write   margin  shared pin"
lappend lines {*}$order_rows
lappend lines ""
lappend lines "The gate is the clock gate that drives the pin, through the buffers counted, and gate CLK the arrival at its"
lappend lines "clock pin. Slews are the worse of rise and fall, from [format %.0f $cell_lower] to [format %.0f $cell_upper]% of the swing. At the pins the timer"
lappend lines "measures from [format %.0f $macro_lower] to [format %.0f $macro_upper]% as the macro's Liberty does, so its figure is scaled by [format %.2f $slew_scale]."
lappend lines "macro clock pin                            slew  gate CLK  gate out  buffers  gate"
lappend lines {*}$gate_rows
lappend lines ""
lappend lines "worst local skew on timed paths, with uncertainty and CRPR"
lappend lines "clock     check      skew   launch to capture"
lappend lines {*}$skew_rows
lappend lines ""
lappend lines "$stage_clock skew against the [format %.0f $stage_skew] ps of the stage budget, without uncertainty, reported only"
lappend lines "Register paths are the worst setup and hold paths to each $stage_clock register's D pin, with CRPR."
lappend lines {*}$stage_rows
lappend lines ""
lappend lines "clock tree slew"
lappend lines "clock     pins         count    worst   at pin"
lappend lines {*}$slew_rows
lappend lines ""
lappend lines "Every pin of both trees must stay within the timer's slew limit (Liberty's max_transition, or the"
lappend lines "SDC's set_max_transition where tighter). At the typical corner the sinks must also stay within"
lappend lines "signoff's clock slew limit of [format %.0f $signoff_slew] ps, and so must the macro clock pins with their slews scaled."
lappend lines "No macro's early wclk may arrive before its late rclk, from the point where the two paths part. A report"
lappend lines "with a figure missing fails too."
if {[llength $order_failures]} {
  lappend lines "wclk ahead of rclk at [llength $order_failures] of [dict size $macros] macros:"
  lappend lines {*}$order_failures
}
if {[llength $failures]} {
  lappend lines "[llength $failures] pins over their slew limit, the worst of them:"
  foreach failure [lrange [lsort -real -decreasing -index 0 $failures] 0 19] {
    lappend lines [lindex $failure 1]
  }
  write_report FAIL
}
if {[llength $order_failures]} {
  write_report FAIL
}
write_report PASS
