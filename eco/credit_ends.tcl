set flow_corners {SS FF}
source [file join [file dirname [info script]] ../flow/settings.tcl]
set stage $::env(ECO_ROUND)
lappend tree_stages $stage
read_stage $stage
read_spef -corner SS $::env(ECO_SPEF_SS)
read_spef -corner FF $::env(ECO_SPEF_FF)

# setup slack at SS of the ends that the credit bypass reaches: with the bypass in place they are found through
# its gated operand, and on a layout without it the ends of a trial's list are timed as they stand
set ends {}
if {[info exists ::env(CREDIT_ENDS)]} {
  set file [open $::env(CREDIT_ENDS)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s} $line -> pin]} {
      lappend ends $pin
    }
  }
  close $file
} else {
  foreach path [find_timing_paths -path_delay max -scene SS -through [get_nets u_ctx_engine.credit_length*] \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_full_name [$path pin]]
  }
}

# each end's worst path, through the bypass or not
set paths {}
foreach pin [lsort -unique $ends] {
  lappend paths {*}[find_timing_paths -path_delay max -scene SS -to [get_pins $pin] -group_path_count 1]
}

set report [open $::env(CREDIT_OUT) w]
foreach path $paths {
  puts $report [format "%s %.1f" [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
close $report
puts "credit ends: [llength $paths] ends written to $::env(CREDIT_OUT)"

# on the trial, the nets with a pin over a slew or capacitance limit that the layout without the bypass has too:
# the next round buffers them after their drivers, since the metal change can resize no cell
if {[info exists ::env(CREDIT_NETS_OUT)]} {
  set nets {}
  set file [open $build_dir/$stage/reports/electrical.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      if {![regexp {^u_ctx_engine\.(credit_length|no_credit)} $net]} {
        lappend nets $net
      }
    }
  }
  close $file
  set report [open $::env(CREDIT_NETS_OUT) w]
  foreach net [lsort -unique $nets] {
    puts $report $net
  }
  close $report
  puts "credit ends: [llength [lsort -unique $nets]] nets over a limit written to $::env(CREDIT_NETS_OUT)"
}
