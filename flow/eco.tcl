set flow_corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]
read_stage detail_route
sram_hold_allowance
file mkdir $build_dir/reports $build_dir/eco

# timing of the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco/palmas_toe.spef
read_spef $build_dir/eco/palmas_toe.spef
report_worst_slack -max > $build_dir/reports/eco_start.txt
report_worst_slack -min >> $build_dir/reports/eco_start.txt
report_tns >> $build_dir/reports/eco_start.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/eco_start.txt

# the repair estimates a net by its global route, so a net whose detailed route detoured keeps its driver; the
# drivers of nets over a limit on the extracted wires take the strongest cell of their kind instead
proc upsize_violating_drivers {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
  set upsized 0
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)/(\w+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set driver [$other getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^BUFx\d+f?_ASAP7_75t_(L|R|SL)$} $master -> vt] && $master ne "BUFx16f_ASAP7_75t_$vt"} {
        $driver swapMaster [$db findMaster BUFx16f_ASAP7_75t_$vt]
        incr upsized
      } elseif {[regexp {^INVx\d+_ASAP7_75t_(L|R|SL)$} $master -> vt] && $master ne "INVx13_ASAP7_75t_$vt"} {
        $driver swapMaster [$db findMaster INVx13_ASAP7_75t_$vt]
        incr upsized
      }
    }
  }
  puts "eco: $upsized drivers of nets over a limit upsized"
}

# the repairs change only the cells on failing ends; their nets, and the nets of cells that moved, are routed again.
# Later rounds repair what the routes before them left over the slew and capacitance limits, since a rerouted net
# can come out longer than its global route (a net from a channel across a macro column once detoured by 300 um)
remove_fillers
foreach round {1 2 3} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 8 {*}$hold_repair_options
  if {$round > 1} {
    upsize_violating_drivers
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco/palmas_toe_round$round.spef
  read_spef $build_dir/eco/palmas_toe_round$round.spef
  set left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "eco: round $round leaves $left slew and capacitance violations"
  if {$round >= 2 && $left == 0} {
    break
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
