# Liberty timing model of the routed block at one corner. Run as: openroad -no_splash -exit
# scripts/views/timing_model.tcl with VIEWS_DB, VIEWS_SPEF, VIEWS_SDC, VIEWS_CORNER, VIEWS_LIBERTY (that corner's
# files only) and VIEWS_MODEL.

# that corner's libraries and the macro's only view
set corner $::env(VIEWS_CORNER)
set cell_libraries 0
foreach library $::env(VIEWS_LIBERTY) {
  if {[string match asap7sc7p5t_*_${corner}_* [file tail $library]]} {
    incr cell_libraries
  } elseif {![string match fakeregfile_* [file tail $library]]} {
    error "$library is no library of the $corner corner"
  }
  read_liberty $library
}
if {!$cell_libraries} {
  error "no cell library of the $corner corner"
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the mean arrival of the built tree, which the SDC measures once parasitics are read.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name gce_$corner -cell_name gce $::env(VIEWS_MODEL)
