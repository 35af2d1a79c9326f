set flow_corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]
read_stage final
set signoff_spef $::env(SIGNOFF_PARASITICS)
file mkdir $build_dir/reports

# worst endpoints of one check, by pin, at one corner
proc endpoint_slacks {delay corner count} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1] {
    dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $slacks
}

# the flow's own extraction against the sign-off's, endpoint by endpoint
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/final/palmas_toe.spef
}
set flow_hold [endpoint_slacks min FF 2000]
set flow_setup [endpoint_slacks max SS 2000]

# hold at FF of every SRAM input but the clock, on the flow's extraction and again on sign-off's
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "direction == input"]
set sram_inputs [lmap pin $sram_inputs { expr {[string match */clk [get_full_name $pin]] ? [continue] : $pin} }]
proc sram_hold {pins} {
  set slacks {}
  foreach end [find_timing_paths -path_delay min -corner FF -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
    dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $slacks
}
set flow_sram [sram_hold $sram_inputs]

foreach corner $flow_corners {
  read_spef -corner $corner $signoff_spef/$corner.spef
}
set signoff_hold [endpoint_slacks min FF 2000]
set signoff_setup [endpoint_slacks max SS 2000]
set signoff_sram [sram_hold $sram_inputs]

set table [open $build_dir/reports/sram_hold.tsv w]
puts $table "pin\tflow_ps\tsignoff_spef_ps"
dict for {pin slack} $flow_sram {
  puts $table [format "%s\t%.2f\t%s" $pin $slack [expr {[dict exists $signoff_sram $pin] ? [format %.2f [dict get $signoff_sram $pin]] : "none"}]]
}
close $table

set report [open $build_dir/reports/extraction_compare.txt w]
# only endpoints within reach of a margin count: hold within 30 ps of met, setup within 60 ps
foreach {check near flow signoff} [list "hold FF" 30.0 $flow_hold $signoff_hold "setup SS" 60.0 $flow_setup $signoff_setup] {
  set differences {}
  set worst_flow 1e9
  set worst_signoff 1e9
  dict for {pin slack} $flow {
    if {[dict exists $signoff $pin] && $slack < $near} {
      lappend differences [expr {[dict get $signoff $pin] - $slack}]
    }
    set worst_flow [expr {min($worst_flow, $slack)}]
  }
  dict for {pin slack} $signoff {
    set worst_signoff [expr {min($worst_signoff, $slack)}]
  }
  if {![llength $differences]} {
    error "extraction compare: no common endpoints for $check"
  }
  set below_2 [llength [lmap value $differences { expr {$value < -2.0 ? $value : [continue]} }]]
  set below_5 [llength [lmap value $differences { expr {$value < -5.0 ? $value : [continue]} }]]
  set differences [lsort -real $differences]
  set count [llength $differences]
  puts $report [format "%-8s endpoints within %.0f ps: %5d  worst flow %6.1f sign-off %6.1f ps  sign-off minus flow: min %6.1f  median %6.1f  max %6.1f ps" \
    $check $near $count $worst_flow $worst_signoff [lindex $differences 0] [lindex $differences [expr {$count / 2}]] [lindex $differences end]]
  puts $report "         sign-off worse by over 2 ps at $below_2 endpoints, by over 5 ps at $below_5"
  set worse {}
  dict for {pin slack} $flow {
    if {[dict exists $signoff $pin] && $slack < $near} {
      lappend worse [list $pin $slack [dict get $signoff $pin]]
    }
  }
  foreach entry [lrange [lsort -real -index 0 [lmap entry $worse { list [expr {[lindex $entry 2] - [lindex $entry 1]}] {*}$entry }]] 0 9] {
    lassign $entry difference pin flow_slack signoff_slack
    puts $report [format "         %6.1f ps  flow %6.1f  sign-off %6.1f  %s" $difference $flow_slack $signoff_slack $pin]
  }
}
close $report
puts [read [open $build_dir/reports/extraction_compare.txt]]
