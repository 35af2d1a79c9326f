source [file join [file dirname [info script]] settings.tcl]
read_stage scan
file mkdir $build_dir/reports

# ports get their own buffers, then slew, load and fanout repair on the placed netlist. Buffers that the repair
# of global placement left on input nets go first: buffer_ports passes an input that already drives one, and
# setup repair then removed 33 of them on fbus_in, which left those ports without the buffer that sign-off wants
set early_buffers {}
foreach port [all_inputs] {
  if {[get_name $port] in {core_clk cfg_clk fab_clk}} {
    continue
  }
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"] {
    if {[string match BUF* [get_name [get_lib_cells -of_objects [$load instance]]]]} {
      lappend early_buffers [get_name [$load instance]]
    }
  }
}
if {[llength $early_buffers]} {
  remove_buffers {*}$early_buffers
}
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair at the slow corner; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/place_wns.txt
report_tns > $build_dir/reports/place_tns.txt
report_worst_slack -min > $build_dir/reports/place_hold.txt
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.txt
report_design_area > $build_dir/reports/place_area.txt
write_stage place
