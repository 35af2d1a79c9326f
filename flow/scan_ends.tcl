set flow_corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]
read_stage final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc pin_place {bterm} {
  center [[lindex [$bterm getBPins] 0] getBBox]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the first flop after a scan input and the last one before a scan output, through repeaters
proc first_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}
proc last_flop {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set report [open $build_dir/reports/scan_ends.txt w]
puts $report [format "%-6s %8s %8s %13s %13s" chain "in um" "out um" "in pin x" "out pin x"]
set longest 0.0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set first [first_flop [$scan_in getNet]]
  set last [last_flop [$scan_out getNet]]
  if {$first eq "" || $last eq ""} {
    error "scan ends: chain $index has no flop at one of its ends"
  }
  set in_length [distance [pin_place $scan_in] [center [$first getBBox]]]
  set out_length [distance [pin_place $scan_out] [center [$last getBBox]]]
  set longest [expr {max($longest, $in_length, $out_length)}]
  puts $report [format "%-6d %8.1f %8.1f %13.1f %13.1f" $index $in_length $out_length \
    [lindex [pin_place $scan_in] 0] [lindex [pin_place $scan_out] 0]]
}
puts $report "longest end: [format %.1f $longest] um, pin to flop, Manhattan"

# what those wires cost in shift mode: the scan ports' worst setup at SS and hold at FF
read_sdc $flow_dir/palmas_toe_shift.sdc
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/final/palmas_toe.spef
}
foreach {label delay corner} {setup max SS hold min FF} {
  set from [lindex [find_timing_paths -from [get_ports scan_in*] -path_delay $delay -corner $corner] 0]
  set to [lindex [find_timing_paths -to [get_ports scan_out*] -path_delay $delay -corner $corner] 0]
  puts $report [format "shift %s at %s: from scan_in %.1f ps, to scan_out %.1f ps (period 5,000 ps)" $label $corner \
    [expr {[$from slack] * 1e12}] [expr {[$to slack] * 1e12}]]
}
close $report
puts [read [open $build_dir/reports/scan_ends.txt]]
