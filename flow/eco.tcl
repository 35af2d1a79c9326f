set flow_corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]
read_stage detail_route
file mkdir $build_dir/reports $build_dir/eco

# timing of the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/palmas_toe.spef
read_spef $build_dir/eco/palmas_toe.spef
report_worst_slack -max > $build_dir/reports/eco_start.txt
report_worst_slack -min >> $build_dir/reports/eco_start.txt
report_tns >> $build_dir/reports/eco_start.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/eco_start.txt

# the repairs change only the cells on failing ends; their nets, and the nets of cells that moved, are routed again.
# A second round repairs what the first one's routes left, since a rerouted net can come out longer than its
# global route and break the slew limit
remove_fillers
foreach round {1 2} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 8 {*}$hold_repair_options
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  if {$round == 1} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco/palmas_toe_round1.spef
    read_spef $build_dir/eco/palmas_toe_round1.spef
  }
}
check_antennas -report_file $build_dir/reports/eco_antennas.txt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# the database and DEF are written before the final extraction, which drops the router's patches
write_stage final

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/palmas_toe.spef
read_spef $build_dir/final/palmas_toe.spef
report_worst_slack -max > $build_dir/reports/final_wns.txt
report_tns > $build_dir/reports/final_tns.txt
report_worst_slack -min > $build_dir/reports/final_hold.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build_dir/reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
report_design_area > $build_dir/reports/final_area.txt
