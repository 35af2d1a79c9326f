set flow_corners {SS FF}
source [file join [file dirname [info script]] ../flow/settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set round $::env(ECO_ROUND)
lappend tree_stages $round
read_stage $round
set reports $build_dir/$round/reports
file mkdir $reports

read_spef -corner SS $::env(ECO_SPEF_SS)
read_spef -corner FF $::env(ECO_SPEF_FF)
report_round_timing $build_dir/$round/timing.txt

report_checks -path_delay max -scene SS -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 1 > $reports/setup_paths_SS.txt
report_checks -path_delay min -scene SS -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 1 > $reports/hold_paths_SS.txt
report_checks -path_delay min -scene FF -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 1 > $reports/hold_paths_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
