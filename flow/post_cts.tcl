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
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk_pix] {
  set arrival [clock_arrival $pin]
  if {$arrival ne "" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]


# macros
# Each macro gets a clock buffer beside its clock pins. The buffer is fed from the nearest ungated net of the tree that
# clocks the macro within GCE_MACRO_LEAF_WINDOW of the median register arrival, trying the nearest nets first, or
# else from the one that comes closest. A gated net is never used, because its gate serves other registers.
set window $::env(GCE_MACRO_LEAF_WINDOW)
set buffer_master [[ord::get_db] findMaster $::env(GCE_MACRO_CLOCK_BUFFER)]
set macros [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend macros [$iterm getInst] $iterm
}
dict for {macro pins} $macros {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

  set name [string map {\\ {} [ _ ] _ . _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set pin_net [odb::dbNet_create $block ${name}_clock]
  $pin_net setSigType CLOCK
  [$buffer findITerm Y] connect $pin_net
  foreach iterm $pins {
    $iterm connect $pin_net
  }
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {round(($x + $side * ($::env(GCE_MACRO_HALO) + 0.5)) * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED

  set nearest {}
  foreach net $ungated {
    lassign [net_driver_location $net $dbu] net_x net_y
    lappend nearest [list $net [expr {abs($net_x - $x) + abs($net_y - $y)}]]
  }
  set input [$buffer findITerm A]
  set macro_pin [get_pins [$macro getName]/[[[lindex $pins 0] getMTerm] getName]]
  set best ""
  set best_offset 1e30
  foreach entry [lrange [lsort -real -index 1 $nearest] 0 [expr {$::env(GCE_MACRO_LEAF_TRIALS) - 1}]] {
    lassign $entry net distance
    $input connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $macro_pin]
    $input disconnect
    set offset [expr {abs($arrival - $median)}]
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
  $input connect $best
  utl::info FLW 962 [format "%s clocked at %.1f ps from %s at %.1f um, median register %.1f ps" \
    [$macro getName] $best_arrival [$best getName] $best_distance $median]
}
estimate_parasitics -placement

# Port budgets count from the mean arrival of the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(GCE_SDC)

set ::env(SETUP_SLACK_MARGIN) $::env(GCE_SETUP_MARGIN)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
