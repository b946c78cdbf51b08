source [file join [file dirname [info script]] check_design.tcl]

set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ? $::env(CHECK_REPORT) : "$root/build/checks/scan_enable_$corner.txt"}]
set report_name "scan enable report"

set lines {}
lappend lines "scan_en arrival at the SE pins, $corner corner"
lappend lines "design: [expr {$database ne "" ? $database : $::env(CHECK_NETLIST)}]"
lappend lines "constraints: $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
lappend lines "parasitics: $parasitics"

# scan_en timed from its port
# The shift constraints hold scan_en by case analysis, so it is released here and given a zero input delay, which
# times its change from the clock edge at the pin through the port's driving cell and the buffer tree.
set port [get_ports -quiet scan_en]
if {$port eq ""} {
  give_up "No port scan_en."
}
unset_case_analysis $port
set_input_delay 0 -clock clk_pix $port
lappend lines "scan_en released from case analysis, input delay 0 on clk_pix, driving cell and derates of the constraints"

# A pin asked for its arrival before the first search of a session crashes the timer, so one search runs first.
find_timing_paths -path_delay min_max -group_path_count 1

# SE pins of the scan flops and the clock gates
set block [ord::get_db_block]
set groups [dict create "scan flops" {} "clock gates" {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set group "scan flops"
  } elseif {[string match ICG* $master]} {
    set group "clock gates"
  } else {
    continue
  }
  foreach name {SE TE} {
    if {[$inst findITerm $name] ne "NULL"} {
      dict lappend groups $group [get_pins "[$inst getName]/$name"]
    }
  }
}
if {![llength [dict get $groups "scan flops"]]} {
  give_up "No SE pin of a scan flop in the design."
}

proc arrival {pin kind edge} {
  set value [get_property $pin arrival_${kind}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up "No $kind $edge arrival of scan_en at [get_full_name $pin]."
  }
  return $value
}

set port_net [[$block findBTerm scan_en] getNet]
set port_loads [expr {$port_net eq "NULL" ? "" : [get_pins -quiet -of_objects [get_nets [$port_net getName]] -filter "direction == input"]}]
if {![llength $port_loads]} {
  give_up "scan_en drives nothing."
}
set port_load [lindex $port_loads 0]

# earliest and latest arrival of each group and edge
set rows {}
set all_early 1e30
set all_late -1e30
dict for {group pins} $groups {
  if {![llength $pins]} {
    lappend rows [format "%-12s %-5s %6d" $group "" 0]
    continue
  }
  foreach edge {rise fall} {
    set early 1e30
    set late -1e30
    foreach pin $pins {
      set value [arrival $pin min $edge]
      if {$value < $early} {
        set early $value
        set early_pin [get_full_name $pin]
      }
      set value [arrival $pin max $edge]
      if {$value > $late} {
        set late $value
        set late_pin [get_full_name $pin]
      }
    }
    set all_early [expr {min($all_early, $early)}]
    set all_late [expr {max($all_late, $late)}]
    lappend rows [format "%-12s %-5s %6d %9.1f %9.1f   %s, %s" $group $edge [llength $pins] $early $late $early_pin $late_pin]
  }
}

# report
lappend lines ""
lappend lines "Arrivals are in ps from the clock edge at which scan_en changes at its pin, the earliest with the early"
lappend lines "derate and the latest with the late derate."
lappend lines ""
lappend lines [format "at %s, the port's first load: %.1f to %.1f" [get_full_name $port_load] \
  [expr {min([arrival $port_load min rise], [arrival $port_load min fall])}] \
  [expr {max([arrival $port_load max rise], [arrival $port_load max fall])}]]
lappend lines ""
lappend lines "pins         edge   count  earliest    latest   earliest pin, latest pin"
lappend lines {*}$rows
lappend lines [format "%-12s %-5s %6s %9.1f %9.1f" "all SE pins" "" "" $all_early $all_late]
lappend lines ""
write_report complete
