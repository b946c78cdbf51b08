set netlist_only 1
source [file join [file dirname [info script]] check_design.tcl]

set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25.0}]

set block [ord::get_db_block]
set cells 0
set placed 0
set by_vt [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match CORE* [$master getType]] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
    puts "slvt share: no threshold in cell name $name"
    exit 1
  }
  incr cells
  incr placed [$inst isPlaced]
  dict incr by_vt $vt
}
if {$cells == 0} {
  puts "slvt share: no standard cells found"
  exit 1
}
set share [expr {100.0 * [dict get $by_vt SL] / $cells}]
set failed [expr {$share > $limit}]

# report
set lines {}
lappend lines "threshold share of the standard cells, fill, tap and decap left out"
lappend lines "design: [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : $::env(CHECK_NETLIST)}]"
lappend lines "parasitics: not read, the cells are counted only"
lappend lines "placed: $placed of $cells cells"
lappend lines ""
lappend lines "flavour   cells   share (%)"
foreach vt {SL L R} {
  lappend lines [format "%-7s %7d   %6.2f" [dict get {SL SLVT L LVT R RVT} $vt] [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / $cells}]]
}
lappend lines [format "%-7s %7d" all $cells]
lappend lines ""
lappend lines [format "SLVT share %.2f%%, at most %.1f%%" $share $limit]
lappend lines "slvt share: [expr {$failed ? "FAIL" : "PASS"}]"

set report [expr {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne "" ? $::env(CHECK_REPORT) : "$root/build/checks/slvt_share.txt"}]
file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
exit $failed
