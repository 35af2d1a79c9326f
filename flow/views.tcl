# a corner's timing view, or a mode's constraints; the functional session also writes the abstract

set views_dir $::env(VIEWS_OUT)
set views_corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : ""}]
set flow_corners [expr {$views_corner eq "" ? {SS FF} : $views_corner}]
source [file join [file dirname [info script]] settings.tcl]

read_db $build_dir/final/palmas_toe.odb
read_spef $build_dir/final/palmas_toe.spef
set clock_tree_built 1
set core_period $::env(CORE_PERIOD)
file mkdir $views_dir

if {$views_corner ne ""} {
  # only this corner's libraries are loaded, so that no other corner's delays reach the view
  set views_mode func
  read_sdc $flow_dir/views_sdc.tcl
  set_propagated_clock [all_clocks]
  write_timing_model -library_name palmas_toe_$views_corner $views_dir/palmas_toe_$views_corner.lib
} else {
  # the mode's constraints as signed off, with the port budgets resolved against this clock tree
  set views_mode $::env(VIEWS_MODE)
  read_sdc $flow_dir/palmas_toe_$views_mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/palmas_toe_$views_mode.sdc

  if {$views_mode eq "func"} {
    write_abstract_lef $views_dir/palmas_toe.lef
  }
}
