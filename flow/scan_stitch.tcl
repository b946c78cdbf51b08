# Scan chains by clock branch and location. The clk_pix flops are grouped by the clock net they sit on (a clock
# gate's output or the root), the groups are taken west to east by their centre, and the sequence is cut into
# chains 0 to 14. Chain 15 takes the clk_ring flops, so no chain changes clock. A hop between two branches is
# a hold path across the skew of two gates, so each branch is walked whole where the cut allows: north in its
# west half and back south in its east half.

set block [ord::get_db_block]
set chains $::env(GCE_SCAN_CHAINS)
set longest $::env(GCE_SCAN_LENGTH)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a net comes from, through buffers, inverters and clock gates.
proc source_of {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

set domains [dict create clk_pix {} clk_ring {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_of [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 920 "[$inst getName] is clocked from '$clock', neither clk_pix nor clk_ring"
  }
  dict lappend domains $clock $inst
  dict set clock_of $inst $clock
}

# A synchronizer's first stage takes its D from the other clock or from a reset port. It must not end a chain,
# where its output would reach a scan port as well as its second stage.
proc first_stage {inst clock_of} {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    return 0
  }
  if {![catch {$source getName}] && [dict exists $clock_of $source]} {
    return [expr {[dict get $clock_of $source] ne [dict get $clock_of $inst]}]
  }
  return [string match rst_* $source]
}

# Only a flop that its own domain's reset makes known, with scan_en low, may end a chain, or scan_out stays unknown
# after reset (flow/reset_values.tcl).
source [file join [file dirname [info script]] reset_values.tcl]
set ::reset_value [reset_values $domains]

proc has_reset {inst} {
  return [expr {[dict get $::reset_value $inst] in {0 1}}]
}

proc chain_end {inst clock_of} {
  return [expr {[has_reset $inst] && ![first_stage $inst $clock_of]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}

proc by_y {a b} {
  return [expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}]
}

proc walk {flops} {
  set flops [lsort -command by_x $flops]
  set half [expr {[llength $flops] / 2}]
  set north [lsort -command by_y [lrange $flops 0 [expr {$half - 1}]]]
  set south [lreverse [lsort -command by_y [lrange $flops $half end]]]
  return [concat $north $south]
}

proc centre_x {flops} {
  set sum 0
  foreach flop $flops {
    incr sum [lindex [centre $flop] 0]
  }
  return [expr {$sum / [llength $flops]}]
}

# branches, west to east
set branches [dict create]
foreach flop [dict get $domains clk_pix] {
  dict lappend branches [[[$flop findITerm CLK] getNet] getName] $flop
}
set order {}
dict for {name flops} $branches {
  lappend order [list [centre_x $flops] $name]
}
set pixel {}
foreach entry [lsort -integer -index 0 $order] {
  set pixel [concat $pixel [walk [dict get $branches [lindex $entry 1]]]]
}

# chains
set strips {}
set count [llength $pixel]
for {set i 0} {$i < $chains - 1} {incr i} {
  set first [expr {$i * $count / ($chains - 1)}]
  set last [expr {($i + 1) * $count / ($chains - 1) - 1}]
  lappend strips [lrange $pixel $first $last]
}
lappend strips [walk [dict get $domains clk_ring]]

# A chain made only of gated branches holds no reset flop, so it takes the nearest one that another chain can spare.
proc distance {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set ends {}
foreach chain $strips {
  lappend ends [lmap flop $chain {if {[chain_end $flop $clock_of]} {set flop} else continue}]
}
for {set i 0} {$i < $chains - 1} {incr i} {
  if {[llength [lindex $ends $i]]} {
    continue
  }
  set last [lindex [lindex $strips $i] end]
  set best ""
  for {set j 0} {$j < $chains - 1} {incr j} {
    if {[llength [lindex $ends $j]] < 2} {
      continue
    }
    foreach flop [lindex $ends $j] {
      if {$best eq "" || [distance $flop $last] < [distance $best $last]} {
        set best $flop
        set donor $j
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 924 "scan chain $i holds no flop with a synchronous reset, and no other chain can spare one"
  }
  lset strips $donor [lsearch -all -inline -not -exact [lindex $strips $donor] $best]
  lset ends $donor [lsearch -all -inline -not -exact [lindex $ends $donor] $best]
  lset strips $i [concat [lindex $strips $i] [list $best]]
  lset ends $i [list $best]
}

# The flow buffers the ports before this script runs, when the scan ports are still open or tied, so the scan ports
# get their buffers here: a buffer beside the port pin, inside the core, which detailed placement legalizes. For an
# input, the buffer takes the port's net and the returned net is its output. For an output, the buffer takes the
# given net and drives the returned net, which the caller joins to the port.
proc port_buffer {block port name net_name {source ""}} {
  set master [[ord::get_db] findMaster $::env(GCE_SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 925 "no cell $::env(GCE_SCAN_PORT_BUFFER) for the scan port buffers"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  if {$source eq ""} {
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block ${net_name}_port]
      $port connect $port_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
  }
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set i 0} {$i < $chains} {incr i} {
  set chain [lindex $strips $i]
  set length [llength $chain]
  if {$length == 0 || $length > $longest} {
    utl::error FLW 921 "scan chain $i has $length flops (1 to $longest)"
  }

  # the reset flop nearest the end of the walk goes last
  set end [expr {$length - 1}]
  while {$end >= 0 && ![chain_end [lindex $chain $end] $clock_of]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 923 "scan chain $i holds no flop with a synchronous reset to end on"
  }
  if {$end < $length - 1} {
    set moved [lindex $chain $end]
    set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] [list $moved]]
  }

  # scan_in through its port buffer to the first SI, each QN to the next SI, the last QN through a buffer to scan_out
  set input [port_buffer $block [$block findBTerm "scan_in\[$i\]"] scan_in_buffer_$i scan_in_$i]
  set previous $input
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # scan_out was tied low until now
  set output [$block findBTerm "scan_out\[$i\]"]
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} {
    set tie [driver_of $tied]
    if {$tie ne "" && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $output connect [port_buffer $block $output scan_out_buffer_$i scan_out_$i $previous]

  set hops 0
  for {set k 1} {$k < $length} {incr k} {
    if {[[[lindex $chain $k] findITerm CLK] getNet] ne [[[lindex $chain [expr {$k - 1}]] findITerm CLK] getNet]} {
      incr hops
    }
  }
  puts $report "chain $i [dict get $clock_of [lindex $chain 0]] $length flops, $hops branch changes"
  foreach flop $chain {
    puts $report "  [$flop getName]"
  }
}
close $report
utl::info FLW 922 "$chains scan chains stitched, [llength $pixel] clk_pix flops on [dict size $branches] branches and [llength [dict get $domains clk_ring]] clk_ring flops"
