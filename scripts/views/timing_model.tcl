# Liberty timing model of the routed block in one mode at one corner. Run as: openroad -no_splash -exit
# scripts/views/timing_model.tcl with VIEWS_DB, VIEWS_SPEF, VIEWS_SDC (the mode's constraints as handed off),
# VIEWS_MODE, VIEWS_CORNER, VIEWS_LIBERTY_<corner> (that corner's files only), VIEWS_CELLS and VIEWS_MODEL.

source [file join [file dirname [info script]] liberty.tcl]

set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner $::env(VIEWS_LIBERTY_$corner)
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name gce_$::env(VIEWS_MODE)_$corner -cell_name gce $::env(VIEWS_MODEL)
