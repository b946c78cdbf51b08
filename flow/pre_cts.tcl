# clock wires on M5
# The platform estimates every clock wire at 51 ohm/um, an average over the layers, but the tree is routed on M5
# at 19 ohm/um. Left as it is, the builder sees insertion delays far too long and sizes the tree for them.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set root [[$block findBTerm clk_pix] getNet]

# macro gates off the root net
# The histogram macros' read and write gates are joined to the built tree by flow/post_cts.tcl, at an arrival
# chosen for the macro paths rather than the registers'.
set ::macro_gate_pins {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
      lappend ::macro_gate_pins $iterm
      break
    }
  }
}
foreach iterm $::macro_gate_pins {
  $iterm disconnect
}
utl::info FLW 960 "[llength $::macro_gate_pins] macro clock gates taken off [$root getName] for the tree"

# leaf nets
# Each leaf driver already stands among its registers (flow/clock_leaves.tcl), so the builder makes the tree down
# to the leaf drivers only and leaves their nets as they are.
set leaves 0
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* $master]} {
    cts::set_skip_clock_nets [[$inst findITerm GCLK] getNet]
  } elseif {[string match BUF* $master]} {
    cts::set_skip_clock_nets [[$inst findITerm Y] getNet]
  } else {
    utl::error FLW 961 "[$inst getName] ($master) on [$root getName] is not a leaf driver"
  }
  incr leaves
}
utl::info FLW 964 "$leaves leaf nets of [$root getName] left to their drivers"
