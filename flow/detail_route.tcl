set flow_corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]
read_stage global_route
file mkdir $build_dir/reports

# the guides are not kept in the database, so the same global route is made again
global_route -congestion_report_file $build_dir/reports/detail_route_congestion.rpt

detailed_route -output_drc $build_dir/reports/detail_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/detail_route_antennas.txt

# filler cells close every row; the taps stay where they stand
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
write_stage detail_route
