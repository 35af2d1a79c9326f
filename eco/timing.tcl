# setup and hold of the slow and fast corners, in ps, as one line a figure
proc report_round_timing {path} {
  set report [open $path w]
  foreach scene {SS FF} {
    puts $report [format "setup_wns_%s %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $report [format "setup_tns_%s %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $report [format "hold_wns_%s %.1f" $scene [sta::worst_slack -min -scene $scene]]
    puts $report [format "hold_tns_%s %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
  }
  close $report
  puts [exec cat $path]
}
