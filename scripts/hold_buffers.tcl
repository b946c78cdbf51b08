source [file join [file dirname [info script]] check_design.tcl]

set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ? $::env(CHECK_REPORT) : "$root/build/checks/hold_buffers.txt"}]

set lines {}
lappend lines "hold buffers by cause, $corner corner"
lappend lines "design: [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : $::env(CHECK_NETLIST)}]"
lappend lines "constraints: $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
lappend lines "parasitics: $parasitics"

set report_name "hold buffer report"

# hold buffers, as repair_timing names them
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend buffers [$inst getName]
  }
}
if {![llength $buffers]} {
  give_up "No hold buffers (instances hold<n>) in the design."
}

# clock branch of a clock pin: the output net of the clock gate that reaches it through clock buffers and inverters,
# or the clock port for an ungated pin
set branch_of_net [dict create]
proc branch {iterm} {
  set net [$iterm getNet]
  set start [$net getName]
  if {[dict exists $::branch_of_net $start]} {
    return [dict get $::branch_of_net $start]
  }
  set branch ""
  while {$branch eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set branch "[[lindex $bterms 0] getName] (ungated)"
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      set branch "undriven [$net getName]"
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [string map {\\ {}} [$net getName]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set branch "[$driver getName] ($master)"
    }
  }
  dict set ::branch_of_net $start $branch
  return $branch
}

proc clock_pin {pin} {
  return [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    give_up "No clock arrival at [get_full_name $pin]."
  }
  return $arrival
}

# worst hold path to every endpoint through any hold buffer
# A buffer is put down to the tightest of these paths that runs through it. A buffer on none of them takes its own
# worst hold path.
set outputs [get_pins -of_objects [get_cells $buffers] -filter "direction == output"]
set served [dict create]
proc note_path {end} {
  set path [$end path]
  set found [list [$end slack] [$end pin] [[$path start_path] pin]]
  foreach pin [$path pins] {
    if {[regexp {^(hold\d+)/Y$} [get_full_name $pin] -> buffer]} {
      if {![dict exists $::served $buffer] || [lindex [dict get $::served $buffer] 0] > [lindex $found 0]} {
        dict set ::served $buffer $found
      }
    }
  }
}
foreach end [find_timing_paths -through $outputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint] {
  note_path $end
}
set own_paths 0
foreach buffer $buffers {
  if {![dict exists $served $buffer]} {
    incr own_paths
    foreach end [find_timing_paths -through [get_pins $buffer/Y] -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      note_path $end
    }
  }
}

# cause of each buffer from the start and end of its path
set causes {
  "scan hop, same branch"
  "scan hop, different branch"
  "scan port"
  "register to register, same branch"
  "register to register, different branch"
  "input port to register"
  "macro to register"
  "clock gate enable"
  "macro pin"
  "output port"
}
set count [dict create]
set endpoints [dict create]
foreach cause $causes {
  dict set count $cause 0
  dict set endpoints $cause {}
}
set registers [dict create]
foreach cell [all_registers -cells] {
  if {![get_property $cell is_memory]} {
    dict set registers [get_full_name $cell] 1
  }
}
set pairs [dict create]
set unknown {}
foreach buffer $buffers {
  if {![dict exists $served $buffer]} {
    lappend unknown "$buffer: no timed hold path through its output"
    continue
  }
  lassign [dict get $served $buffer] slack end_pin start_pin
  set end_name [get_full_name $end_pin]
  set start_port [$start_pin is_top_level_port]
  set start_cell [expr {$start_port ? "" : [get_cells -of_objects $start_pin]}]
  set start_register [expr {!$start_port && [dict exists $registers [get_full_name $start_cell]]}]
  set cause ""
  set branches {}
  if {[$end_pin is_top_level_port]} {
    set cause "output port"
  } else {
    set end_cell [get_cells -of_objects $end_pin]
    set end_pin_name [get_property $end_pin lib_pin_name]
    if {[get_property $end_cell is_memory]} {
      set cause "macro pin"
    } elseif {[string match ICG* [get_property $end_cell ref_name]]} {
      set cause "clock gate enable"
    } elseif {[dict exists $registers [get_full_name $end_cell]] && $end_pin_name in {D SI}} {
      if {$start_register} {
        set launch [clock_pin $start_pin]
        set capture [clock_pin $end_pin]
        set branches [list [branch [sta::sta_to_db_pin $launch]] [branch [sta::sta_to_db_pin $capture]]]
        set side [expr {[lindex $branches 0] eq [lindex $branches 1] ? "same branch" : "different branch"}]
        set cause [expr {$end_pin_name eq "SI" ? "scan hop, $side" : "register to register, $side"}]
        if {$side eq "different branch"} {
          dict lappend pairs $cause [list {*}$branches [expr {[late_arrival $capture] - [late_arrival $launch]}]]
        }
      } elseif {$start_port && $end_pin_name eq "SI" && [string match scan_in* [get_full_name $start_pin]]} {
        set cause "scan port"
      } elseif {$start_port && $end_pin_name eq "D"} {
        set cause "input port to register"
      } elseif {!$start_port && [get_property $start_cell is_memory] && $end_pin_name eq "D"} {
        set cause "macro to register"
      }
    }
  }
  if {$cause eq ""} {
    lappend unknown "$buffer: from [get_full_name $start_pin] to $end_name"
    continue
  }
  dict incr count $cause
  dict lappend endpoints $cause $end_name
}
if {[llength $unknown]} {
  lappend lines "" "[llength $unknown] hold buffers could not be put down to a cause:"
  lappend lines {*}[lrange $unknown 0 19]
  give_up "Every hold buffer must have a cause."
}

# report
lappend lines ""
lappend lines "[llength $buffers] hold buffers. Each is put down to the tightest hold path through its output, taken"
lappend lines "from the worst hold paths of all endpoints, or to its own worst hold path where it lies on none of them"
lappend lines "($own_paths buffers). A branch is the output net of the clock gate that clocks a register, or the clock port for"
lappend lines "an ungated register. Arrivals are late arrivals of the rising edge at the clock pins, capture minus launch, in ps."
lappend lines ""
lappend lines "buffers  endpoints  cause"
foreach cause $causes {
  lappend lines [format "%7d  %9d  %s" [dict get $count $cause] [llength [lsort -unique [dict get $endpoints $cause]]] $cause]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
foreach cause {"register to register, different branch" "scan hop, different branch"} {
  set rows [dict create]
  if {[dict exists $pairs $cause]} {
    foreach entry [dict get $pairs $cause] {
      lassign $entry launch capture difference
      dict lappend rows [list $launch $capture] $difference
    }
  }
  set table {}
  dict for {pair differences} $rows {
    lappend table [list [llength $differences] [median $differences] [tcl::mathfunc::max {*}$differences] {*}$pair]
  }
  lappend lines "" "$cause: [dict size $rows] pairs of branches, the 10 with the most buffers"
  lappend lines "buffers  arrival difference  launch branch -> capture branch"
  lappend lines "          median      max"
  foreach row [lrange [lsort -integer -decreasing -index 0 $table] 0 9] {
    lassign $row buffers middle high launch capture
    lappend lines [format "%7d  %7.1f  %7.1f   %s -> %s" $buffers $middle $high $launch $capture]
  }
}

lappend lines ""
write_report complete
