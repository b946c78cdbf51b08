# D of the flops named in CHAIN_ENDS (clock and instance name in turn) with their domain's reset held active and
# scan_en low, one line each: "reset value INSTANCE VALUE", VALUE 0, 1 or X.
source [file join [file dirname [info script]] check_design.tcl]
source [file join $root flow reset_values.tcl]

set flops [dict create]
foreach {clock name} $::env(CHAIN_ENDS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  dict lappend flops $clock $inst
}

dict for {inst value} [reset_values $flops] {
  puts "reset value [$inst getName] $value"
}
