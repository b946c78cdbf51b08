source [file join [file dirname [info script]] check_design.tcl]

set clock clk_pix
set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ? $::env(CHECK_REPORT) : "$root/build/checks/clock_branches_$corner.txt"}]

set lines {}
lappend lines "$clock branches, $corner corner"
lappend lines "design: [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : $::env(CHECK_NETLIST)}]"
lappend lines "constraints: $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
lappend lines "parasitics: $parasitics"

set report_name "clock branch report"

if {!$::clock_tree_built} {
  give_up "The design has no clock tree."
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc timer_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  set pin [timer_pin $iterm]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    give_up "No clock arrival at [get_full_name $pin]."
  }
  return $value
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set registers [dict create]
foreach pin [all_registers -clock_pins -clock $clock] {
  dict set registers [get_full_name $pin] 1
}

# walk of the tree from the port
# Each net carries its depth (clock cells passed), its branch (the output net of the last clock gate, or the port)
# and the first cell below the root net's single chain, where the tree divides. CTS dummy loads have no output net,
# so the walk stops at them.
set root_net [[$block findBTerm $clock] getNet]
set queue [list [list $root_net 0 "$clock (ungated)" ""]]
set gates [dict create]
set sinks [dict create]
set macro_pins {}
set division ""
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth branch top
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$top eq "" && $division eq "" && [llength $loads] > 1} {
    set division $net
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set below [expr {$top eq "" && $division ne "" ? [name $inst] : $top}]
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver "[name [$candidate getInst]] ([[[$candidate getInst] getMaster] getName])"
        }
      }
      set output [$inst findITerm GCLK]
      set gated [$output getNet]
      if {$gated eq "NULL"} {
        give_up "Clock gate [name $inst] drives nothing."
      }
      dict set gates [name $gated] [list [name $inst] $depth $driver [arrival $iterm] [arrival $output] \
        [centre $iterm] $branch $below]
      lappend queue [list $gated [expr {$depth + 1}] [name $gated] $below]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [lindex [lmap candidate [$inst getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}] 0]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$depth + 1}] $branch $below]
      }
    } elseif {[$inst isBlock]} {
      lappend macro_pins [list "[name $inst]/[[$iterm getMTerm] getName]" [arrival $iterm] $depth $branch]
    } elseif {[dict exists $registers [get_full_name [timer_pin $iterm]]]} {
      dict lappend sinks $branch [list [arrival $iterm] $depth [centre $iterm] $below [name $net]]
    } else {
      give_up "Clock pin [name $inst]/[[$iterm getMTerm] getName] ($master) is neither a register, a macro, a clock gate nor a clock buffer."
    }
  }
}
if {![dict size $sinks]} {
  give_up "No register is clocked by $clock."
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# figures of each branch
set ungated "$clock (ungated)"
set rows {}
set gated_arrivals {}
set macro_branches [lsort -unique [lmap entry $macro_pins {lindex $entry 3}]]
foreach branch [list $ungated {*}[dict keys $gates]] {
  if {![dict exists $sinks $branch] && [lsearch -exact $macro_branches $branch] >= 0} {
    continue
  }
  if {![dict exists $sinks $branch]} {
    give_up "No register on branch $branch."
  }
  set entries [dict get $sinks $branch]
  set arrivals [lmap entry $entries {lindex $entry 0}]
  set levels [lsort -integer -unique [lmap entry $entries {lindex $entry 1}]]
  lassign [spread $arrivals] low median high
  set xs [lmap entry $entries {lindex $entry 2 0}]
  set ys [lmap entry $entries {lindex $entry 2 1}]
  set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set mean_x [mean $xs]
  set mean_y [mean $ys]
  if {$branch eq $ungated} {
    lappend rows [list $branch [llength $entries] $low $median $high "" "" "" "" $levels $box "" ""]
    set ungated_figures [list [llength $entries] $low $median $high]
    continue
  }
  lappend gated_arrivals {*}$arrivals
  lassign [dict get $gates $branch] gate depth driver gate_arrival gated_arrival position parent below
  lassign $position x y
  set offset [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
  lappend rows [list $branch [llength $entries] $low $median $high $depth $gate_arrival $gated_arrival \
    [expr {$median - $gated_arrival}] $levels $box $offset $driver]
}
if {![llength $gated_arrivals]} {
  give_up "No clock gate on $clock."
}
lassign [spread $gated_arrivals] gated_low gated_median gated_high
lassign $ungated_figures ungated_count ungated_low ungated_median ungated_high
set medians [lsort -real -index 3 $rows]

# report
lappend lines ""
lappend lines "Arrivals are late arrivals of the rising edge at the clock pins, in ps. Depth counts the clock cells from"
lappend lines "the port to the clock gate. Below is the gated part of the median, from the gate's output to the median"
lappend lines "register. Levels are the clock cells from the port to the registers, span the half-perimeter of the box"
lappend lines "around the branch's registers and offset the Manhattan distance from the gate to their centre, in um."
lappend lines ""
lappend lines "registers                      count      min   median      max"
lappend lines [format "%-28s %7d %8.1f %8.1f %8.1f" "ungated" $ungated_count $ungated_low $ungated_median $ungated_high]
lappend lines [format "%-28s %7d %8.1f %8.1f %8.1f" "behind [dict size $gates] clock gates" [llength $gated_arrivals] \
  $gated_low $gated_median $gated_high]
lappend lines [format "%-28s %7s %8.1f %8.1f %8.1f" "gated less ungated" "" [expr {$gated_low - $ungated_low}] \
  [expr {$gated_median - $ungated_median}] [expr {$gated_high - $ungated_high}]]
lappend lines [format "branch medians from %.1f (%s) to %.1f (%s), %.1f apart" [lindex $medians 0 3] [lindex $medians 0 0] \
  [lindex $medians end 3] [lindex $medians end 0] [expr {[lindex $medians end 3] - [lindex $medians 0 3]}]]

# where the trees part: each cell on the first net with more than one load, with what lies below it
lappend lines ""
if {$division eq ""} {
  lappend lines "The tree never divides."
} else {
  lappend lines "The tree first divides at net [name $division]:"
  lappend lines "cell below                                 gates  ungated registers  gate arrival range"
  set tops [lsort -unique [concat [lmap {key gate} $gates {lindex $gate 7}] [lmap entry [dict get $sinks $ungated] {lindex $entry 3}]]]
  foreach top $tops {
    set below_gates [lmap {key gate} $gates {expr {[lindex $gate 7] eq $top ? [lindex $gate 3] : [continue]}}]
    set below_registers [llength [lmap entry [dict get $sinks $ungated] {expr {[lindex $entry 3] eq $top ? 1 : [continue]}}]]
    set range [expr {[llength $below_gates] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$below_gates] \
      [tcl::mathfunc::max {*}$below_gates]] : ""}]
    lappend lines [format "%-40s %7d %18d  %s" $top [llength $below_gates] $below_registers $range]
  }
}

# clock gates by depth
lappend lines ""
lappend lines "depth  gates  gate arrival  gated median  below  drivers"
lappend lines "              mean           mean       mean"
set depths [dict create]
foreach row $rows {
  if {[lindex $row 5] ne ""} {
    dict lappend depths [lindex $row 5] $row
  }
}
foreach depth [lsort -integer [dict keys $depths]] {
  set group [dict get $depths $depth]
  set drivers [dict create]
  foreach row $group {
    set driver [lindex [lindex $row 12] 0]
    if {![regexp {^(clkbuf_leaf|clkbuf|delaybuf)_} $driver -> kind]} {
      set kind [expr {[regexp {_trim_\d+$} $driver] ? "trim" : [string trim [lindex [lindex $row 12] 1] ()]}]
    }
    dict incr drivers $kind
  }
  lappend lines [format "%5d  %5d  %12.1f  %12.1f  %5.1f  %s" $depth [llength $group] \
    [mean [lmap row $group {lindex $row 6}]] [mean [lmap row $group {lindex $row 3}]] \
    [mean [lmap row $group {lindex $row 8}]] [join [lmap {kind number} $drivers {string cat $number " " $kind}] ", "]]
}

# every branch by median
lappend lines ""
lappend lines "registers   min  median     max  depth    gate   below  levels   span  offset  branch, driver of the gate"
foreach row $medians {
  lassign $row branch count low median high depth gate_arrival gated_arrival below levels box offset driver
  set gate_columns [expr {$depth eq "" ? [format "%5s %7s %7s" "" "" ""] : [format "%5d %7.1f %7.1f" $depth $gate_arrival $below]}]
  lappend lines [format "%9d %5.1f %7.1f %7.1f  %s  %6s %6.1f %7s  %s%s" $count $low $median $high $gate_columns \
    [join $levels -] $box [expr {$offset eq "" ? "" : [format %.1f $offset]}] $branch [expr {$driver eq "" ? "" : ", $driver"}]]
}

# ungated registers by the net that clocks them
set leaves [dict create]
foreach entry [dict get $sinks $ungated] {
  dict lappend leaves [lindex $entry 4] [lindex $entry 0]
}
lappend lines ""
lappend lines "ungated registers by leaf net"
lappend lines "registers   min  median     max  net"
set leaf_rows {}
dict for {net values} $leaves {
  lappend leaf_rows [list $net [llength $values] {*}[spread $values]]
}
foreach row [lsort -real -index 3 $leaf_rows] {
  lassign $row net count low median high
  lappend lines [format "%9d %5.1f %7.1f %7.1f  %s" $count $low $median $high $net]
}

if {[llength $macro_pins]} {
  lappend lines ""
  lappend lines "macro clock pin                               arrival  levels  branch"
  foreach entry [lsort -index 0 $macro_pins] {
    lassign $entry pin value depth branch
    lappend lines [format "%-45s %7.1f %7d  %s" $pin $value $depth $branch]
  }
}

lappend lines ""
write_report complete
