# Leaf level of the clk_pix tree. Every clk_pix register gets a leaf driver placed among its sinks: a clock gate
# clone for a gated register, a leaf buffer for an ungated one. The tree builder then sees only leaf drivers on
# the root net, all at one depth, so gated and ungated registers are balanced without delay buffers at the root.
# This runs before the scan chains are stitched, because the stitch orders each chain by leaf net.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_load $::env(GCE_LEAF_LOAD)
set leaf_wire [expr {$::env(GCE_LEAF_WIRE) * $dbu}]

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks are split across their wider extent into groups of nearly equal size, until each group's load, counted
# in register clock pins with every wire_pitch of half perimeter as one more pin, is within load. Leaves of equal
# load have nearly equal delay, whether few registers lie far apart or many close together.
proc split_sinks {sinks load wire_pitch} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $sinks]
  set pins [expr {$count + ($width + $height) / $wire_pitch}]
  if {$count == 1 || $pins <= $load} {
    return [list $sinks]
  }
  set groups [expr {max(2, int(ceil($pins / $load)))}]
  set cut [expr {max(1, $count * ($groups / 2) / $groups)}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $load $wire_pitch] \
    [split_sinks [lrange $sorted $cut end] $load $wire_pitch]]
}

# Each leaf driver is sized by its number of sinks, so that leaf delays stay close.
proc leaf_master {cells count} {
  foreach {limit cell} $cells {
    if {$count <= $limit} {
      return [[ord::get_db] findMaster $cell]
    }
  }
  utl::error FLW 967 "no leaf driver for $count sinks in '$cells'"
}

proc group_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
  }
  return $sinks
}

set root [[$block findBTerm clk_pix] getNet]
set gates {}
set macro_gates {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set drives_macro 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {$drives_macro} {
    lappend macro_gates $inst
  } else {
    lappend gates $inst
  }
}

# gated registers
set clones 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set groups [split_sinks [register_sinks $net] $leaf_load $leaf_wire]
  $gate swapMaster [leaf_master $::env(GCE_LEAF_GATE_CELLS) [llength [lindex $groups 0]]]
  place_at $gate [group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [leaf_master $::env(GCE_LEAF_GATE_CELLS) [llength $group]] \
      "[$gate getName]_leaf$index"]
    set clone_net [odb::dbNet_create $block "[$net getName]_leaf$index"]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at $clone [group_centre $group]
    incr clones
  }
}

# ungated registers
set buffers 0
foreach group [split_sinks [register_sinks $root] $leaf_load $leaf_wire] {
  set buffer [odb::dbInst_create $block [leaf_master $::env(GCE_LEAF_BUFFER_CELLS) [llength $group]] \
    "clk_pix_leaf_buffer_$buffers"]
  set net [odb::dbNet_create $block "clk_pix_leaf_$buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  place_at $buffer [group_centre $group]
  incr buffers
}

# macro gates
# Each macro's read and write gates stand side by side just outside the halo at its clock pins. The write gate is
# two drive steps below the read gate, with the same clock pin load, so that wclk follows rclk at every corner
# with the early derate on the write gate and the late one on the read gate, and a read on the edge of a write to
# its word always sees the stored word.
foreach gate $macro_gates {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set macro [$load getInst]
    set box [$load getBBox]
    set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + $side * round(($::env(GCE_MACRO_HALO) + 0.5) * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$load getMTerm] getName] eq "wclk"} {
      $gate swapMaster [[ord::get_db] findMaster $::env(GCE_MACRO_WRITE_GATE_CELL)]
      set y [expr {$y - round(0.27 * $dbu)}]
    } else {
      $gate swapMaster [[ord::get_db] findMaster $::env(GCE_MACRO_READ_GATE_CELL)]
    }
    place_at $gate [list $x $y]
  }
}

utl::info FLW 966 [format "clk_pix leaf level: %d gates with %d clones, %d leaf buffers, %d macro gates" \
  [llength $gates] $clones $buffers [llength $macro_gates]]
