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
lappend lines "design: $::env(CHECK_DB)"

set report_name "clock report"

# libraries of the corner
set library [get_name [get_property [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] library]]
set library_corner [dict get {slow SS typical TT fast FF} $corner_name]
lappend lines "libraries: $library and the others of its corner"
if {![string match *_${library_corner}_* $library]} {
  give_up "The $corner_name corner needs the kit's $library_corner libraries, but $library is loaded."
}
lappend lines "constraints: $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
lappend lines "parasitics: $parasitics"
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

# report
lappend lines ""
lappend lines "Arrivals are late arrivals of the rising edge with the SDC's derates. Times are in ps."
lappend lines ""
lappend lines "clock     sinks        pins      min   median      max     skew"
lappend lines {*}$arrival_rows
lappend lines ""
lappend lines "macro clock pin                               clock      arrival  from register median"
lappend lines {*}$macro_rows
lappend lines ""
lappend lines "worst local skew on timed paths, with uncertainty and CRPR"
lappend lines "clock     check      skew   launch to capture"
lappend lines {*}$skew_rows
lappend lines ""
lappend lines "clock tree slew"
lappend lines "clock     pins         count    worst   at pin"
lappend lines {*}$slew_rows
lappend lines ""
lappend lines "Every pin of both trees must stay within the timer's slew limit (Liberty's max_transition, or the"
lappend lines "SDC's set_max_transition where tighter). At the typical corner the sinks must also stay within"
lappend lines "signoff's clock slew limit of [format %.0f $signoff_slew] ps. A report with a figure missing fails too."
if {[llength $failures]} {
  lappend lines "[llength $failures] pins over their slew limit, the worst of them:"
  foreach failure [lrange [lsort -real -decreasing -index 0 $failures] 0 19] {
    lappend lines [lindex $failure 1]
  }
  write_report FAIL
}
write_report PASS
