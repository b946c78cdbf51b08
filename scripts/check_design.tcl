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

# A path inside the checkout is given from its root, and one in another checkout's build folder from there.
proc project_path {path} {
  set path [file normalize $path]
  if {[string first $::root/ $path] == 0} {
    return [string range $path [string length $::root/] end]
  }
  if {[regexp {/(build/.*)$} $path -> tail]} {
    return $tail
  }
  return $path
}

# lower and upper slew thresholds of a Liberty file, in percent of the swing
proc slew_thresholds {path} {
  set file [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $file
  }
  set header [read $file 65536]
  close $file
  if {![regexp {slew_lower_threshold_pct_rise\s*:\s*([\d.]+)} $header -> lower] ||
      ![regexp {slew_upper_threshold_pct_rise\s*:\s*([\d.]+)} $header -> upper]} {
    error "no slew thresholds in $path"
  }
  return [list $lower $upper]
}

proc cells_of_master {master} {
  return [get_cells -quiet -filter "ref_name == $master" *]
}

# clock gate that drives a clock pin, through clock buffers and inverters
# Returns the gate (empty where the walk reaches a port or another cell first), the buffers and inverters passed,
# and the cell that drives the pin.
proc clock_gate_of {pin} {
  set buffers 0
  set first ""
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list "" $buffers $first]
    }
    set cell [get_cells -of_objects $driver]
    if {$first eq ""} {
      set first $cell
    }
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [list $cell $buffers $first]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list "" $buffers $first]
    }
    incr buffers
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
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
set require_final [expr {[info exists ::env(CHECK_REQUIRE_FINAL)] && $::env(CHECK_REQUIRE_FINAL) eq "1"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$require_final && $database ne "" && [file tail $database] ne "6_final.odb"} {
  error "the final database 6_final.odb is required, but CHECK_DB is '$database'"
}
if {$database ne ""} {
  if {![file exists $database]} {
    error "no database at $database"
  }
  read_db $database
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

# A database is read for its placement, so an unplaced one fails. Unplaced logic is checked through CHECK_NETLIST.
set block [ord::get_db_block]
set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
if {$database ne "" && !$placed} {
  error "database $database is not placed"
}

# clock tree, from the cells that drive the clock pins of registers and clock gates
# The tree builder's buffers drive every clock pin, while before the tree a clock port or clock gate drives them.
set clock_pins 0
set buffered_pins 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  incr clock_pins
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr buffered_pins
      break
    }
  }
}
set ::clock_tree_built [expr {$buffered_pins > 0}]
if {$database ne "" && [regexp {^[456]_} [file tail $database]] && !$::clock_tree_built} {
  error "database $database comes after the clock tree stage, but no clock buffer drives any of its $clock_pins clock pins"
}

# constraints, with propagated clocks once a tree is built
set sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "$root/constraints/gce_func.sdc"}]
if {![file exists $sdc]} {
  error "no constraints at $sdc"
}
read_sdc $sdc

# parasitics: extracted if given, else estimated on a placed design, else none for a netlist
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$require_final && $database ne "" && $spef eq ""} {
  error "the final database's SPEF is required, but CHECK_SPEF is empty"
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "no parasitics at $spef"
  }
  read_spef $spef
  set parasitics "extracted from $spef"
} elseif {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, the netlist is not placed"
}

# A bad input can change the design in the session, once design, constraints and parasitics are read.
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
