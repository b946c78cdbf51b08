# The value that a domain's reset gives each flop's D, with scan_en low: every output of the domain's reset tree is
# held active (rst high, QN low), and the timer's constant propagation gives 0, 1 or X. The cell name that synthesis
# gives a synchronous set or clear does not tell it: a flop cleared by another signal (pix_config.commit_seen,
# cleared by the ring domain's hold) has that name too, and so does a register with a reset tree output anywhere in
# the logic of its D. Takes and returns dicts keyed by clock and by odb instance.
proc reset_values {flops_by_clock} {
  set trees [dict create clk_pix pix_reset_tree clk_ring ring_reset_tree]
  set values [dict create]
  dict for {clock flops} $flops_by_clock {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "[dict get $trees $clock].rst*" [$inst getName]]} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      }
    }
    if {![llength $pins]} {
      error "no register of [dict get $trees $clock] to hold in reset"
    }
    foreach pin $pins {
      set_case_analysis 0 $pin
    }
    foreach inst $flops {
      set cells [get_cells [$inst getName]]
      if {[llength $cells] != 1} {
        error "[$inst getName] is not one cell for the timer"
      }
      dict set values $inst [sta::pin_sim_logic_value [get_pins -of_objects $cells -filter "lib_pin_name == D"]]
    }
    foreach pin $pins {
      unset_case_analysis $pin
    }
  }
  return $values
}
