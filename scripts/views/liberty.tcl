# The kit's clock gate has its falling CLK to GCLK arc under the condition ENA + !ENA SE, and OpenSTA then passes no
# rising edge through a gate whose ENA or SE is held at 1. In the shift mode that leaves every register behind a gate
# untimed, so each sequential library is read from a copy in VIEWS_CELLS that has the condition taken off that arc.
proc read_corner_liberty {corner files {timer_corner ""}} {
  set cell_libraries 0
  foreach library $files {
    set name [file tail $library]
    if {[string match asap7sc7p5t_*_${corner}_* $name]} {
      incr cell_libraries
    } elseif {![string match fakeregfile_* $name]} {
      error "$library is no library of the $corner corner"
    }

    if {[string match asap7sc7p5t_SEQ_* $name]} {
      set input [open $library rb]
      set text [read $input]
      close $input
      if {[file extension $name] eq ".gz"} {
        set text [zlib gunzip $text]
        set name [file rootname $name]
      }
      set gates [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {!$gates} {
        error "$library has no clock gate arc under ENA + !ENA SE"
      }
      file mkdir $::env(VIEWS_CELLS)
      set library [file join $::env(VIEWS_CELLS) $name]
      set output [open $library wb]
      puts -nonewline $output $text
      close $output
    }

    if {$timer_corner eq ""} {
      read_liberty $library
    } else {
      read_liberty -corner $timer_corner $library
    }
  }
  if {!$cell_libraries} {
    error "no cell library of the $corner corner"
  }
}
