# Loads the design for the project's own checks at one corner, the slow one unless CHECK_CORNER names typical or fast.
# CHECK_DB names a database, or CHECK_NETLIST a Verilog netlist that is linked against the kit's LEF. CHECK_SDC and
# CHECK_SPEF are optional.

set root [file normalize [file join [file dirname [info script]] ..]]

# A check's report is written with its verdict as the last line, and the session exits with 1 unless the verdict is
# PASS, or complete for a report without a bar. ::report, ::report_name and ::lines are the calling check's.
proc write_report {verdict} {
  lappend ::lines "$::report_name: $verdict"
  file mkdir [file dirname $::report]
  set out [open $::report w]
  puts $out [join $::lines \n]
  close $out
  puts [join $::lines \n]
  exit [expr {$verdict ni {PASS complete}}]
}

proc give_up {message} {
  lappend ::lines "" $message ""
  write_report FAIL
}
set platform $::env(FLOW_HOME)/platforms/asap7

# liberty of the corner
set corner [expr {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne "" ? $::env(CHECK_CORNER) : "slow"}]
set corner_libraries {slow SS typical TT fast FF}
if {![dict exists $corner_libraries $corner]} {
  error "no corner $corner, only [dict keys $corner_libraries]"
}
set lib_corner [dict get $corner_libraries $corner]
foreach vt {L SL} {
  set lib_vt [dict get {L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${lib_vt}_${lib_corner}_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${lib_vt}_${lib_corner}_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# design
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  if {![file exists $::env(CHECK_DB)]} {
    error "no database at $::env(CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
} elseif {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  if {![file exists $::env(CHECK_NETLIST)]} {
    error "no netlist at $::env(CHECK_NETLIST)"
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_verilog $::env(CHECK_NETLIST)
  link_design [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "gce"}]
} else {
  error "set CHECK_DB or CHECK_NETLIST"
}

if {[info exists ::netlist_only] && $::netlist_only} {
  return
}

# constraints, with propagated clocks once a tree is built
set sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "$root/constraints/gce_func.sdc"}]
if {![file exists $sdc]} {
  error "no constraints at $sdc"
}
set block [ord::get_db_block]
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $sdc

# parasitics: extracted if given, else estimated once every cell is placed, else none
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted from $::env(CHECK_SPEF)"
} elseif {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, the design is not placed"
}
