source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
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
    expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}
  }]
}

# repair
remove_fillers
global_route -start_incremental
repair_timing_helper -setup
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
utl::info FLW 970 "eco: $rerouted nets rerouted"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# repaired timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
