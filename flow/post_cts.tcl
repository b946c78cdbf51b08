# tree as built, macros still off
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_wns

proc clock_arrival {pin} {
  sta::find_timing
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# ungated nets of a built tree, from the port through clock buffers only
proc ungated_nets {root} {
  set nets [list $root]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}
set ungated [ungated_nets [[$block findBTerm clk_pix] getNet]]

proc net_driver_location {net dbu} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# clock arrival at the output of a net's driver, none for a port
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return ""
}

# stray registers
# The tree builder can hang a lone register on an upper net of a tree, tens of microns from its driver, where the
# clock reaches it early and with a slew over the clock limit. Such a register is moved to the nearest leaf net.
proc feeds_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
proc clocks_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach clock {clk_pix clk_ring} {
  set nets [ungated_nets [[$block findBTerm $clock] getNet]]
  set leaves {}
  foreach net $nets {
    if {![feeds_buffer $net] && [clocks_register $net] && [llength [$net getBTerms]] == 0} {
      lappend leaves $net
    }
  }
  foreach net $nets {
    if {![feeds_buffer $net] || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [net_driver_location $net $dbu] driver_x driver_y
    set strays {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $::env(GCE_STRAY_SINK_DISTANCE)} {
          lappend strays [list $iterm $x $y $distance]
        }
      }
    }
    foreach stray $strays {
      lassign $stray iterm x y distance
      set best ""
      set best_distance 1e30
      foreach leaf $leaves {
        lassign [net_driver_location $leaf $dbu] leaf_x leaf_y
        set leaf_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$leaf_distance < $best_distance} {
          set best $leaf
          set best_distance $leaf_distance
        }
      }
      $iterm disconnect
      $iterm connect $best
      utl::info FLW 963 [format "%s moved from %s, %.1f um from its driver, to %s, %.1f um" \
        [[$iterm getInst] getName] [$net getName] $distance [$best getName] $best_distance]
    }
  }
}
estimate_parasitics -placement

# median register arrival
proc register_median {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk_pix] {
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# macros
# Each macro's two gates hang side by side on one buffer, as equal loads. The buffer stands at the driver of an
# ungated net of the tree within GCE_MACRO_JOIN_DISTANCE um, so that the wire to the macro row loads the buffer
# and not the net, and the net is the one that brings rclk within GCE_MACRO_LEAF_WINDOW of its target, the
# median register arrival moved by GCE_MACRO_CLOCK_OFFSET, or else closest to it. Nets are tried in the order of
# their expected arrival, from the delay through buffer and gates on the nearest net. A gated net is never used,
# because its gate serves other registers.
set median [register_median]
set window $::env(GCE_MACRO_LEAF_WINDOW)
set target [expr {$median + $::env(GCE_MACRO_CLOCK_OFFSET)}]
set macros [dict create]
foreach iterm $::macro_gate_pins {
  set gate [$iterm getInst]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
      dict lappend macros [$load getInst] $iterm
    }
  }
}
set buffer_master [[ord::get_db] findMaster $::env(GCE_MACRO_CLOCK_BUFFER)]
proc join_buffer {buffer net dbu} {
  set input [$buffer findITerm A]
  if {$net eq "NULL"} {
    $input disconnect
  } else {
    lassign [net_driver_location $net $dbu] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $input connect $net
  }
  estimate_parasitics -placement
}
dict for {macro pins} $macros {
  set x 0
  set y 0
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  set name [string map {\\ {} [ _ ] _ . _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set pin_net [odb::dbNet_create $block ${name}_clock]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  foreach iterm $pins {
    $iterm connect $pin_net
  }
  $buffer setPlacementStatus PLACED

  set nearest {}
  foreach net $ungated {
    lassign [net_driver_location $net $dbu] net_x net_y
    lappend nearest [list $net [expr {abs($net_x - $x) + abs($net_y - $y)}]]
  }
  set nearest [lsort -real -index 1 $nearest]
  set macro_pin [get_pins [$macro getName]/rclk]

  # delay through buffer and gates, from the nearest net
  lassign [lindex $nearest 0] net distance
  join_buffer $buffer $net $dbu
  set through [expr {[clock_arrival $macro_pin] - [net_arrival $net]}]
  join_buffer $buffer NULL $dbu

  # nets within reach, the likeliest first
  set ranked {}
  foreach entry $nearest {
    lassign $entry net distance
    set arrival [net_arrival $net]
    if {$distance <= $::env(GCE_MACRO_JOIN_DISTANCE) && $arrival ne ""} {
      lappend ranked [list $net $distance [expr {abs($arrival + $through - $target)}]]
    }
  }
  set best ""
  set best_offset 1e30
  foreach entry [lrange [lsort -real -index 2 $ranked] 0 [expr {$::env(GCE_MACRO_LEAF_TRIALS) - 1}]] {
    lassign $entry net distance
    join_buffer $buffer $net $dbu
    set arrival [clock_arrival $macro_pin]
    join_buffer $buffer NULL $dbu
    set offset [expr {abs($arrival - $target)}]
    if {$offset < $best_offset} {
      set best $net
      set best_offset $offset
      set best_arrival $arrival
      set best_distance $distance
    }
    if {$offset <= $window} {
      break
    }
  }
  join_buffer $buffer $best $dbu
  utl::info FLW 962 [format "%s clocked at %.1f ps from %s at %.1f um, target %.1f ps, median register %.1f ps" \
    [$macro getName] $best_arrival [$best getName] $best_distance $target $median]
}

# leaf drivers sized to the median
# A leaf driver's delay follows its load, from about 30 ps for a few registers to 60 ps for a full leaf. Each
# gate or leaf buffer takes the size of its kind that brings its registers' mean arrival closest to the median
# register arrival, among the sizes that keep the slew at its registers within GCE_LEAF_SLEW. A gate's clock
# pin has the same capacitance at every size, so the tree above does not move.
proc leaf_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc leaf_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set median [register_median]
set resized 0
foreach net $ungated {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* $master]} {
      set cells $::env(GCE_LEAF_GATE_CELLS)
      set output GCLK
    } elseif {[string match clk_pix_leaf_buffer* [$inst getName]]} {
      set cells $::env(GCE_LEAF_BUFFER_CELLS)
      set output Y
    } else {
      continue
    }
    set pins {}
    foreach load [[[$inst findITerm $output] getNet] getITerms] {
      if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        lappend pins [get_pins "[[$load getInst] getName]/CLK"]
      }
    }
    if {![llength $pins]} {
      continue
    }
    set best [$inst getMaster]
    set best_offset 1e30
    set original $best
    foreach {limit cell} $cells {
      set candidate [[ord::get_db] findMaster $cell]
      $inst swapMaster $candidate
      set offset [expr {abs([leaf_arrival $pins] - $median)}]
      if {[leaf_slew $pins] > $::env(GCE_LEAF_SLEW)} {
        set offset [expr {$offset + 1000.0}]
      }
      if {$offset < $best_offset} {
        set best $candidate
        set best_offset $offset
      }
    }
    $inst swapMaster $best
    if {$best ne $original} {
      incr resized
    }
  }
}
estimate_parasitics -placement
set median [register_median]
utl::info FLW 965 [format "%d leaf drivers resized, median register arrival %.1f ps" $resized $median]

# Port budgets count from the mean arrival of the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(GCE_SDC)

set ::env(SETUP_SLACK_MARGIN) $::env(GCE_SETUP_MARGIN)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
