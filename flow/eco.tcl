# ECO_MODE names the constraints that the repair reads (func or shift)
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
file copy -force $::env(GCE_ROOT)/constraints/gce_$mode.sdc $::env(RESULTS_DIR)/5_4_eco_$mode.sdc
load_design $::env(ECO_INPUT) 5_4_eco_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(GCE_ROOT)/flow/layer_rc.tcl

# routed timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells before the repair
set block [ord::get_db_block]
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  dict set nets_before [$inst getName] [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    [$iterm getNet] getName
  }]
}

remove_fillers
global_route -start_incremental

# scan port buffers
# A database stitched before flow/scan_stitch.tcl buffered the scan ports has none, so each gets its buffer here,
# next to its pin. The port keeps the old net and the flop side moves to a new one.
set master [[ord::get_db] findMaster $::env(GCE_SCAN_PORT_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set name [string map {[ _ ] {}} [$bterm getName]]
  if {![string match scan_* $name]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + $dbu}]
  $buffer setPlacementStatus PLACED
}
global_connect

# repair
# The routed database carries no global routes, so the repair estimates wires from placement.
estimate_parasitics -placement
if {$mode eq "func"} {
  repair_timing_helper -setup
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_route -end_incremental

# Detailed routing keeps every wire that it finds, so the wires of each net whose cells were added, resized, moved or
# removed are taken out first.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name nets} $nets_before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name $nets {
      dict set touched $net_name 1
    }
  }
}
set rerouted 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 970 "eco $mode: [dict size $touched] nets touched, $rerouted wires taken out"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# repaired timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(ECO_OUTPUT)
