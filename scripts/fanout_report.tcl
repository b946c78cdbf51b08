# A netlist is counted only, without constraints, since it has no placement to measure.
set netlist_only [expr {!([info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "")}]
source [file join [file dirname [info script]] check_design.tcl]

set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 24}]
set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ? $::env(CHECK_REPORT) : "$root/build/checks/fanout_report.txt"}]

set lines {}
lappend lines "register fanout report, pixel path and parameter table"
lappend lines "design: [expr {$netlist_only ? $::env(CHECK_NETLIST) : $::env(CHECK_DB)}]"

set report_name "fanout report"

# placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {!$netlist_only} {
  lappend lines "constraints: $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
  lappend lines "parasitics: $parasitics"
}

# The cells that take a value, found through buffers and inverters. Scan inputs carry only the shift data and are
# left out.
proc end_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# half-perimeter of the box around a pin and its loads, and the Manhattan distance to the farthest load
proc span {driver loads} {
  lassign [$driver getAvgXY] ok x0 y0
  set xs [list $x0]
  set ys [list $y0]
  set farthest 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [expr {double($width + $height) / $::dbu}] [expr {double($farthest) / $::dbu}]]
}

# loads per register output
# A register's loads are the input pins that take its value, counted through the buffers that the flow puts on
# large nets and the inverters that give the true polarity of a QN output, so that neither hides them. Each entry: loads, output pin, the
# pins on the output's own net, then on a placed design the span and farthest load of the net's own loads, the
# span of all its loads, and the worst setup slack through the output.
set counts {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![string match pixel_path* [string map {/ .} $name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [sta::sta_to_db_pin $pin]
    set net_loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend net_loads $iterm
      }
    }
    set ends [end_loads [$driver getNet]]
    set entry [list [llength $ends] [get_full_name $pin] [llength $net_loads]]
    if {$placed} {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        give_up "No setup slack at [get_full_name $pin]."
      }
      lappend entry {*}[span $driver $net_loads] [lindex [span $driver $ends] 0] $slack
    }
    lappend counts $entry
  }
}
if {![llength $counts]} {
  give_up "No pixel-path registers found."
}

set counts [lsort -integer -decreasing -index 0 $counts]
set over [lmap entry $counts {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]

# report
lappend lines "[llength $counts] register outputs, at most $limit loads each counted through buffers and inverters, [llength $over] over"
lappend lines "worst: [lindex $counts 0 0] loads at [lindex $counts 0 1]"
lappend lines ""
lappend lines "Loads are the input pins that take the value, counted through buffers, hold buffers and inverters. Net is"
lappend lines "the number of them on the output's own net. Scan inputs are left out of both."
lappend lines ""
lappend lines "over the limit"
if {[llength $over]} {
  lappend lines "loads   net  output"
  foreach entry $over {
    lappend lines [format "%5d %5d  %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
  }
} else {
  lappend lines "none"
}
lappend lines ""
if {!$placed} {
  lappend lines "most loads" "loads   net  output"
  foreach entry [lrange $counts 0 9] {
    lappend lines [format "%5d %5d  %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
  }
  lappend lines "" "The design is not placed, so the span of the loads and the slack were not measured." ""
  write_report [expr {[llength $over] ? "FAIL" : "PASS"}]
}

# An output with no setup path through it has an infinite slack and is shown as none.
set untimed 1e20
set timed {}
foreach entry $counts {
  if {abs([lindex $entry 6]) < $untimed} {
    lappend timed $entry
  }
}
if {![llength $timed]} {
  give_up "No register output has a timed setup path, so the constraints did not apply."
}

# The widest tenth by span and the tightest tenth by slack. An output in both is where a copy could pay.
set tenth [expr {max(1, [llength $counts] / 10)}]
set wide_span [lindex [lsort -real -decreasing -index 3 $counts] [expr {$tenth - 1}] 3]
set tight_slack [lindex [lsort -real -increasing -index 6 $timed] [expr {[llength $timed] < $tenth ? "end" : $tenth - 1}] 6]
proc mark {entry} {
  set wide [expr {[lindex $entry 3] >= $::wide_span}]
  set tight [expr {abs([lindex $entry 6]) < $::untimed && [lindex $entry 6] <= $::tight_slack}]
  return [expr {$wide && $tight ? "both" : $wide ? "wide" : $tight ? "tight" : ""}]
}
proc slack_text {slack} {
  if {abs($slack) < $::untimed} {
    return [format %7.1f $slack]
  }
  return "   none"
}
proc row {entry} {
  lassign $entry loads pin net span farthest reach slack
  return [format "%5d %5d %7.1f %7.1f %7.1f %s  %-5s %s%s" $loads $net $span $farthest $reach [slack_text $slack] \
    [mark $entry] $pin [expr {$loads > $::limit ? "  over" : ""}]]
}
set header "loads   net    span farthest   reach   slack  mark  output"
set units "                (um)    (um)    (um)    (ps)"

lappend lines "Span is the half-perimeter of the box around the output pin and the loads on its net, and farthest is the"
lappend lines "Manhattan distance to the farthest of them. Reach is the span of all its loads. Slack is the worst setup"
lappend lines "slack through the output at this corner. Wide marks the widest tenth of the outputs by span (at least [format %.1f $wide_span] um), tight"
lappend lines "the tightest tenth by slack (at most [format %.1f $tight_slack] ps), and both an output in both."
lappend lines ""
lappend lines "most loads"
lappend lines $header $units
foreach entry [lrange $counts 0 9] {
  lappend lines [row $entry]
}

lappend lines "" "widest span"
lappend lines $header $units
foreach entry [lrange [lsort -real -decreasing -index 3 $counts] 0 19] {
  lappend lines [row $entry]
}

lappend lines "" "least slack"
lappend lines $header $units
foreach entry [lrange [lsort -real -increasing -index 6 $timed] 0 19] {
  lappend lines [row $entry]
}

set both [lsort -real -decreasing -index 3 [lmap entry $counts {expr {[mark $entry] eq "both" ? $entry : [continue]}}]]
lappend lines "" "[llength $both] outputs both wide and tight"
if {[llength $both]} {
  lappend lines $header $units
  foreach entry [lrange $both 0 19] {
    lappend lines [row $entry]
  }
}

# by register, with bit and copy indices dropped
set groups [dict create]
foreach entry $counts {
  set group [regsub -all {\\?\[\d+\\?\]} [regsub {(\$.*)?/[^/]+$} [lindex $entry 1] {}] {[]}]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 0.0 0.0 $untimed]
  }
  lassign [dict get $groups $group] outputs span reach slack
  dict set groups $group [list [expr {$outputs + 1}] [expr {max($span, [lindex $entry 3])}] \
    [expr {max($reach, [lindex $entry 5])}] [expr {min($slack, [lindex $entry 6])}]]
}
set group_rows {}
dict for {group figures} $groups {
  lappend group_rows [list $group {*}$figures]
}
lappend lines "" "registers with the widest span, every copy and bit taken together"
lappend lines "outputs    span   reach   slack  register" "           (um)    (um)    (ps)"
foreach group [lrange [lsort -real -decreasing -index 2 $group_rows] 0 14] {
  lassign $group name outputs span reach slack
  lappend lines [format "%7d %7.1f %7.1f %s  %s" $outputs $span $reach [slack_text $slack] $name]
}

lappend lines "" "The load limit is the only rule. Span and slack are reported for the choice of registers to copy."
write_report [expr {[llength $over] ? "FAIL" : "PASS"}]
