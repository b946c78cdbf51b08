source [file join [file dirname [info script]] liberty.tcl]

set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner $::env(VIEWS_LIBERTY_$corner)
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name gce_$::env(VIEWS_MODE)_$corner -cell_name gce $::env(VIEWS_MODEL)
