source $::env(GCE_ROOT)/flow/layer_rc.tcl

# notch obstructions
# The L-shaped die gives the notch obstructions on every layer that only the database may remove, and the final
# report stops (ODB-1111) when it deletes every obstruction before writing the DEF. Those are skipped here, so
# that only the project's own obstructions are removed.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
