set flow_corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]
read_stage cts
sram_hold_allowance
file mkdir $build_dir/reports

# signals on M2 to M7, M1 only for pin access; M8 and M9 carry the grid
global_route -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routes' parasitics, and route what the repair changed; hold goes first, so that setup repair
# sees the hold buffers, and a second round follows the rerouted nets. Hold aims 8 ps past met, because
# sign-off's extraction gave up to 7.5 ps less hold slack than the flow's at endpoints near a miss
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 8 {*}$hold_repair_options
repair_timing -setup -setup_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/global_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8 {*}$hold_repair_options
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $build_dir/reports/global_route_wns.txt
report_tns > $build_dir/reports/global_route_tns.txt
report_worst_slack -min > $build_dir/reports/global_route_hold.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/global_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/global_route_electrical.txt
report_design_area > $build_dir/reports/global_route_area.txt
write_stage global_route
