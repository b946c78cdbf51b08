source [file join [file dirname [info script]] liberty.tcl]

# every corner at once, so that the reference register is the one nearest the mean arrival at all three
define_corners SS TT FF
foreach corner {SS TT FF} {
  read_corner_liberty $corner $::env(VIEWS_LIBERTY_$corner) $corner
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# The written file is plain SDC: it names the chosen register pins and needs none of the procedures read above.
write_sdc -no_timestamp $::env(VIEWS_OUTPUT)
