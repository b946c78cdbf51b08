# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
lassign [exec python3 $::env(GCE_ROOT)/flow/outline.py core-edges $::env(GCE_WIDTH) $::env(GCE_HEIGHT)] \
  west south east north notch_x step_y

# macro row, from the placed macros
set dbu [$block getDbUnitsPerMicron]
set row_bottom $north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_bottom [expr {min($row_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}

# rails and the lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The followpins reach the M5 straps through single-cut via stacks, so the M5 pitch sets the drop in the rails. Each
# stack blocks M3 and M4 tracks at every rail crossing: at 2.7 um the detailed router of r7 was left with violations
# on M3 to M5 in the densest logic, so the pitch stays at 5.4 um, where r6 routed clean and met the drop limit.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 straps only lift the current from M6 to the M8 and M9 mesh, so they are kept sparser than M5 and M6
# to leave most of M7 to signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 mesh at the layers' maximum width. M9 is thin and carries no signal, so its straps cover more than half
# of the layer.
set mesh_pitch 7.2
set band [expr {$north - $row_bottom}]
set south_straps [expr {int(($row_bottom - $south) / $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch $mesh_pitch -offset 1.0 -number_of_straps $south_straps
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch $mesh_pitch \
  -offset [expr {$row_bottom - $south + 1.0}] -number_of_straps [expr {max(1, int($band / $mesh_pitch))}]
set macro_columns [expr {int(($notch_x - $west) / $mesh_pitch)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch $mesh_pitch -offset 1.0 -number_of_straps $macro_columns
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch $mesh_pitch \
  -offset [expr {$macro_columns * $mesh_pitch + 1.0}] -number_of_straps [expr {int(($east - $notch_x) / $mesh_pitch)}]

# Cut pitches above M6 keep the via arrays within the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, from their M4 supply pins up to the M8 straps
# A macro is only 8.4 um wide, so the core's M5 straps cross it once or twice a rail, and the core's M7 straps miss
# most macros. Each macro therefore gets its own dense M5, M6 and M7 straps, which carry its current straight up to
# the wide M8 straps of the macro row.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $::env(GCE_MACRO_HALO) $::env(GCE_MACRO_HALO) $::env(GCE_MACRO_HALO) $::env(GCE_MACRO_HALO)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078
