source [file join [file dirname [info script]] settings.tcl]
read_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the macro field, from the placed macros
set field_left 1e9
set field_bottom 1e9
set field_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set field_left [expr {min($field_left, [$box xMin] / double($dbu))}]
    set field_bottom [expr {min($field_bottom, [$box yMin] / double($dbu))}]
    set field_right [expr {max($field_right, [$box xMax] / double($dbu))}]
  }
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# M8 and M9 carry the grid from the bumps; VDD and VSS alternate every 3 um, and the straps widen over the macros
set mesh_pitch 6.0
set mesh_width 1.6
set field_mesh_width 2.0
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 reaches the rails every 2.7 um, alternating VDD and VSS
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35

proc mesh_band {layer from to width} {
  set sets [expr {int(floor(($to - $from) / $::mesh_pitch))}]
  if {$sets < 1} {
    return
  }
  set origin [expr {$layer eq "M9" ? $::core_left : $::core_bottom}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$::mesh_pitch / 2.0 - $width}] \
    -pitch $::mesh_pitch -offset [expr {$from - $origin + 0.5}] -number_of_straps [expr {2 * $sets}]
}
mesh_band M9 $core_left $field_left $mesh_width
mesh_band M9 $field_left $field_right $field_mesh_width
mesh_band M9 $field_right $core_right $mesh_width
mesh_band M8 $core_bottom $field_bottom $mesh_width
mesh_band M8 $field_bottom $core_top $field_mesh_width

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# a full via array under a 1.6 um M8 strap leaves M6 and M7 pads that close 25 M6 tracks at every M5 strap, and the
# router then went round them; four rows of cuts hold the stack's resistance to about 7 ohms
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the macros' supply pins are horizontal M4 bars: M5 straps over each macro pick them up every 2.16 um; the core
# grid keeps 0.3 um above and below each macro, so that it leaves no M5 stub in the 0.24 um gap between stacked
# macros, whose single via to a 2 um M8 strap breaks the two-cut rule
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE -halo {0 0.3 0 0.3}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 1.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_stage pdn
