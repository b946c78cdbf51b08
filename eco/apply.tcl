# The cells of the patched RTL on release 1.1's routed database. Base cells stay where they are, in their sizes;
# only the new cells are legalized, and only the nets that they touch and the nets near them are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
source $::env(GCE_ROOT)/flow/layer_rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]

# The database escapes the brackets in names that the timer gives plain
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc state_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# release 1.1 as it stands, fill apart
remove_fillers
set base [dict create]
set base_nets [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [state_of $inst]
}
foreach net [$block getNets] {
  dict set base_nets [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set locked [lmap inst [$block getInsts] {if {[$inst getPlacementStatus] ne "PLACED"} continue; set inst}]

# The routed database keeps its guides but no router state, so the whole block is routed globally first, to give
# the incremental routing below a state to start from. It routes no net, since every net has wires.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$arguments
set arguments {-congestion_iterations 30 -verbose}
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
  set arguments $::env(GLOBAL_ROUTE_ARGS)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$arguments
global_route -start_incremental

# nets of the cell list: a new net, the net on a base cell's pin, or a port's net
proc eco_net {block reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 980 "the database has no cell $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      # an input port's logic hangs on the flow's port buffer
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 981 "no net for $reference"
  }
  return $net
}

# cells and connections
set cells {}
set new_registers {}
set clock_of [dict create]
set reconnected {}
set file [open $::env(ECO_CELLS)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set kind [lindex $line 0]
  if {$kind eq "connect"} {
    lassign $line kind name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $block [lrange $line 3 end]]
    lappend reconnected [list $name $pin [$old getName]]
    continue
  }
  lassign $line kind name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 982 "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend cells $inst
  if {$kind eq "register"} {
    lappend new_registers $inst
  }
  foreach connection [lrange $line 3 end] {
    set pin [lindex $connection 0]
    if {$kind eq "register" && $pin eq "CLK"} {
      dict set clock_of $inst [lrange $connection 1 end]
      continue
    }
    [$inst findITerm $pin] connect [eco_net $block [lrange $connection 1 end]]
  }
}
close $file

# Each new cell goes to the mean of the pins that it connects to, base pins fixed, new cells moved in turn.
# Nets of more than 16 pins (resets, selects) say little about where a cell belongs and are left out.
proc pin_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {!$found} {
        lassign [[$other getInst] getLocation] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $cells {
    set point [pin_mean $inst]
    if {$point ne ""} {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $cells {
  if {![$inst isPlaced]} {
    utl::error FLW 983 "[$inst getName] connects to no placed cell"
  }
}

# register groups: a clk_pix or clk_ring register belongs to the clock gate, or else the port, that its leaf
# driver hangs from; the tree step named the leaf clones of a gate after it
proc clock_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [regsub {_leaf[0-9]+$} [$driver getName] {}]
    }
    if {![regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc port_of {block source} {
  while {[$block findBTerm $source] eq "NULL"} {
    set gate [$block findInst $source]
    if {$gate eq "NULL"} {
      return ""
    }
    set source [clock_source [[$gate findITerm CLK] getNet]]
  }
  return $source
}

proc register_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isCore] && [[[$iterm getInst] getMaster] isSequential] && [$iterm isClocked]} {
      incr count
    }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set leaves [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict set leaves [clock_source $net] [$net getName] $net
  lappend scan_flops $inst
}

set limit $::env(GCE_LEAF_LOAD)
foreach inst $new_registers {
  set group [lindex [dict get $clock_of $inst] 1]
  if {![dict exists $leaves $group]} {
    utl::error FLW 984 "no leaf of register group $group for [$inst getName]"
  }
  set best ""
  set here [centre $inst]
  dict for {name net} [dict get $leaves $group] {
    if {[register_pins $net] >= $limit} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm isClocked]} {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
      }
    }
    set gap [distance $here [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 985 "every leaf of register group $group holds $limit register pins"
  }
  [$inst findITerm CLK] connect $best
  puts $report "clock [$inst getName] on leaf [$best getName] of $group, [register_pins $best] register pins"
}

# Scan: each new flop follows the nearest flop of its clock whose QN reaches another flop's SI. The hold buffers
# that served the old hop stay on the SI side and now hang from the new flop.
proc next_scan_input {flop} {
  set net [[$flop findITerm QN] getNet]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB)} $master] && ![string match scan_out_buffer_* [$inst getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

foreach inst $new_registers {
  set port [port_of $block [lindex [dict get $clock_of $inst] 1]]
  set here [centre $inst]
  set best ""
  foreach flop $scan_flops {
    if {[port_of $block [clock_source [[$flop findITerm CLK] getNet]]] ne $port} {
      continue
    }
    set gap [distance $here [centre $flop]]
    if {$best ne "" && $gap >= $best_gap} {
      continue
    }
    if {[next_scan_input $flop] eq ""} {
      continue
    }
    set best $flop
    set best_gap $gap
  }
  if {$best eq ""} {
    utl::error FLW 986 "no scan flop of $port to follow for [$inst getName]"
  }

  # cut where the path to the next SI serves nothing else
  set cut [next_scan_input $best]
  set source_net [[$best findITerm QN] getNet]
  while {[$cut getNet] ne $source_net} {
    set net [$cut getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
    if {[llength $loads] != 1} {
      break
    }
    set driver [lindex [lmap iterm [$net getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0]
    set cut [[$driver getInst] findITerm A]
  }
  set next [[next_scan_input $best] getInst]
  $cut disconnect
  $cut connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $source_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  puts $report "scan [$inst getName] after [$best getName] ([expr {$best_gap / 1000.0}] um), before [$next getName]"
}

global_connect

# Legalize the new cells alone, each with one site free on either side. The padding was added against a DRT-1231
# stop on a base flop's SE pin, which later came with release 1.1's database alone as well; it is kept as routed.
proc legalize {block insts locked} {
  set_placement_padding -left 1 -right 1 -instances [get_cells [lmap inst $insts {$inst getName}]]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize $block $cells $locked

# base cells whose outputs now drive nothing stay in place, as no base cell is removed
foreach inst [$block getInsts] {
  if {![dict exists $base [$inst getName]] || [[$inst getMaster] isSequential] || [$inst isBlock]} {
    continue
  }
  set used 0
  set was_used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      set used 1
    }
    if {[dict exists $base_nets [$net getName]] && [llength [dict get $base_nets [$net getName]]] > 1} {
      set was_used 1
    }
  }
  if {$was_used && !$used} {
    puts $report "unloaded base cell [$inst getName] ([[$inst getMaster] getName])"
  }
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc destroy_wire {block name} {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The router can stop on a base pin that it finds no access point for (DRT-1231), on a net that the change did
# not touch. That net is routed again too. Returns the nets so added.
proc detailed_route_eco {block drc} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

  # the flow's own routing was clean after six iterations; what is left after twenty needs other wires moved
  lappend arguments -droute_end_iter 20
  set added {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -verbose 1 {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $added
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt == 8} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      utl::info FLW 987 "[$net getName] routed again for $pin, which had no access point"
      lappend added [$net getName]
      destroy_wire $block [$net getName]
    }
  }
}

proc violations {drc} {
  set file [open $drc]
  set text [read $file]
  close $file
  set nets {}
  foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  return [list [regexp -all {violation type} $text] [lsort -unique $nets]]
}

# A wire's geometry without its patches: its segments merged on each layer and track, and its vias
proc wire_geometry {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  set spans [dict create]
  set vias {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point]} {
        lassign $point x0 y0
        lassign $next x1 y1
        if {$x0 == $x1 && $y0 != $y1} {
          dict lappend spans "$layer v $x0" [list [expr {min($y0,$y1)}] [expr {max($y0,$y1)}]]
        } elseif {$y0 == $y1 && $x0 != $x1} {
          dict lappend spans "$layer h $y0" [list [expr {min($x0,$x1)}] [expr {max($x0,$x1)}]]
        }
      }
      set point $next
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend vias "[$via getName] $point"
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      lappend vias "[$via getName] $point"
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    }
  }
  set merged {}
  foreach key [lsort [dict keys $spans]] {
    set intervals [lsort -integer -index 0 [dict get $spans $key]]
    set current [lindex $intervals 0]
    foreach interval [lrange $intervals 1 end] {
      if {[lindex $interval 0] <= [lindex $current 1]} {
        lset current 1 [expr {max([lindex $current 1], [lindex $interval 1])}]
      } else {
        lappend merged "$key $current"
        set current $interval
      }
    }
    lappend merged "$key $current"
  }
  return [list $merged [lsort $vias]]
}

# Detailed routing keeps every wire that it finds, so each net whose pins changed since the snapshot loses its
# wire first; a net left with its driver alone keeps none. A held net whose segments or vias the router moved is
# counted with the rerouted ones. Putting held wires back after the router (run r17, trial f) restored patches
# that the router had changed beside new routes, and left an M3 corner spacing marker.
# Where the router still leaves violations, the nets on both sides of each lose their wires and are routed again,
# up to three times.
proc route_changes {block before stage} {
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    lappend changed $name
    destroy_wire $block $name
  }
  # Every net with a pin within ECO_WINDOW um of a changed net's cells is routed again with them. With the
  # changed nets alone, 169 shorts and spacing violations stayed through three passes, since the router moves few
  # wires that it was not asked to route. Clock nets keep their wires unless their pins changed.
  set margin [expr {int($::env(ECO_WINDOW) * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    set inside 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      foreach window $boxes {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set inside 1
          break
        }
      }
      if {$inside} {
        break
      }
    }
    if {$inside} {
      lappend changed [$net getName]
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 990 "$stage: $count nets near the changed ones routed again"

  set held [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set held [$net getName] [wire_geometry $wire]
  }
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_$stage.odb
  global_route -end_incremental

  set drc $::env(REPORTS_DIR)/6_0_eco_${stage}_drc.rpt
  set changed [concat $changed [detailed_route_eco $block $drc]]
  for {set pass 1} {1} {incr pass} {
    lassign [violations $drc] count nets
    utl::info FLW 988 "$stage: $count routing violations after pass $pass, on [llength $nets] nets"
    if {$count == 0 || $pass > 3} {
      break
    }
    foreach name $nets {
      destroy_wire $block $name
    }
    set changed [concat $changed $nets]
    set drc $::env(REPORTS_DIR)/6_0_eco_${stage}_drc_$pass.rpt
    set changed [concat $changed [detailed_route_eco $block $drc]]
  }
  set changed [lsort -unique $changed]

  set moved 0
  dict for {name geometry} $held {
    set wire [[$block findNet $name] getWire]
    if {$name ni $changed && ($wire eq "NULL" || [wire_geometry $wire] ne $geometry)} {
      lappend changed $name
      incr moved
    }
  }
  utl::info FLW 989 "$stage: [expr {[dict size $held] - $moved}] held nets kept their segments and vias, $moved nets moved by the router"
  return $changed
}

set touched [route_changes $block $base_nets placed]

# Hold repair on extracted parasitics, one SPEF read for each corner. A hold miss on a path through a new cell or
# a rerouted net gets delay buffers in front of its endpoint. Base paths elsewhere are not repaired here.
# Extraction puts every wire into an order of its own and drops its patches (min-area rectangles), so the wires
# are copied before it and put back after it, without the parasitics that it stored on the nets.
proc extract {block} {
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  foreach {net copy} $copies {
    $net destroyParasitics
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
  }
}

# A path's port pins have no cell, and a top port's net is no object for get_full_name.
proc on_change {end new_names touched} {
  foreach pin [[$end path] pins] {
    set inst ""
    set net ""
    catch {set inst [get_full_name [get_cells -of_objects $pin]]}
    catch {set net [get_full_name [get_nets -of_objects $pin]]}
    if {[dict exists $new_names $inst] || [dict exists $touched $net]} {
      return 1
    }
  }
  return 0
}

set margin $::env(ECO_HOLD_MARGIN)
set step $::env(ECO_HOLD_STEP)
set hold_buffers {}
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 3} {incr round} {
  extract $block
  set new_names [dict create]
  foreach inst [concat $cells $hold_buffers] {
    dict set new_names [plain_name [$inst getName]] 1
  }
  set touched_names [dict create]
  foreach name $touched {
    dict set touched_names [plain_name $name] 1
  }
  set misses {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max [expr {$margin - 0.001}]] {
    # the path end gives its slack in seconds
    set slack [sta::time_sta_ui [$end slack]]
    if {[on_change $end $new_names $touched_names]} {
      lappend misses [list [get_full_name [$end pin]] $slack]
    } else {
      puts $report "hold miss outside the change, left: [get_full_name [$end pin]] [format %.1f $slack] ps"
    }
  }
  puts $report "hold round $round: [llength $misses] endpoints of the change under $margin ps"
  if {![llength $misses]} {
    break
  }
  set before [net_pins $block]
  global_route -start_incremental
  set added {}
  foreach miss $misses {
    lassign $miss pin_name slack
    set count [expr {max(1, int(ceil(($margin - $slack) / $step)))}]
    set pin [get_pins $pin_name]
    lassign [[$block findInst [db_name [get_full_name [get_cells -of_objects $pin]]]] getLocation] x y
    # insert_buffer appends a number to the names that it is given, so the new cell is taken from its answer
    for {set k 0} {$k < $count} {incr k} {
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_hold_ \
        -net_name eco_hold_net_]]
      if {$buffer eq "NULL"} {
        error "hold buffer in front of $pin_name not found"
      }
      lappend added $buffer
    }
    puts $report "hold [format %.1f $slack] ps at $pin_name: $count buffers"
  }
  legalize $block $added [concat $locked $cells $hold_buffers]
  set hold_buffers [concat $hold_buffers $added]
  set touched [lsort -unique [concat $touched [route_changes $block $before hold$round]]]
}

# timing of the change
foreach path_delay {max min} {
  report_checks -path_delay $path_delay -through [get_pins -of_objects [get_cells [lmap inst [concat $cells \
    $hold_buffers] {$inst getName}]]] -digits 1 -fields {slew cap fanout} -group_path_count 4
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells against release 1.1
set moved {}
set resized {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[list $x $y $orient] ne [lrange [state_of $inst] 1 end]} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $base] {if {[$block findInst $name] ne "NULL"} continue; set name}]
puts $report "cells added $added: [llength $new_registers] registers and [expr {[llength $cells] - [llength \
  $new_registers]}] gates of the change, [llength $hold_buffers] hold buffers"
puts $report "cells removed [llength $removed], resized [llength $resized], moved [llength $moved]"
foreach name [concat $removed $resized $moved] {
  puts $report "  changed base cell $name"
}
foreach item $reconnected {
  puts $report "reconnected [lindex $item 0]/[lindex $item 1], from net [lindex $item 2]"
}
puts $report "nets rerouted [llength $touched]"
foreach name $touched {
  puts $report "  rerouted $name"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
