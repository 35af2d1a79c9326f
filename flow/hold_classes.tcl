set flow_corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
read_stage $stage
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/$stage/palmas_toe.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# the pins that a hold buffer delays, forward through the buffers after it
proc delayed_pins {inst} {
  set pins {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue here]
    set net [[$here findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]] || [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend queue $load
      } else {
        lappend pins [list pin "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# class of a delayed pin: what it enters and the clocks at both ends of its worst hold path at FF
proc pin_class {kind name} {
  if {$kind eq "port"} {
    return [list "output port" ""]
  }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  set end ""
  foreach corner $::flow_corners {
    set candidate [lindex [find_timing_paths -through [get_pins $name] -path_delay min -corner $corner] 0]
    if {$candidate ne "" && ($end eq "" || [$candidate slack] < [$end slack])} {
      set end $candidate
      set ::binding($name) $corner
    }
  }
  if {$end eq ""} {
    puts $::detail "unconstrained $name"
    return [list unconstrained ""]
  }
  set from [$end startpoint_clock]
  set to [$end endpoint_clock]
  set from [expr {$from eq "NULL" ? "" : [get_name $from]}]
  set to [expr {$to eq "NULL" ? "" : [get_name $to]}]
  set start [get_full_name [$end startpoint]]
  set end_pin [get_full_name [$end pin]]
  set end_inst [[ord::get_db_block] findInst [file dirname $end_pin]]
  if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    set class "SRAM input"
  } elseif {[file tail $end_pin] eq "SI"} {
    set class "scan input"
  } elseif {[get_ports -quiet $start] ne ""} {
    set class "from input port"
  } elseif {$end_inst eq "NULL"} {
    set class "output port"
  } elseif {$from ne $to} {
    set class "$from to $to"
  } else {
    set class "inside $to"
  }
  puts $::detail "[format %-20s $class] $::binding($name) [format %6.1f [expr {[$end slack] * 1e12}]] $start -> $name"
  lappend ::record($class,$::binding($name)) $name
  list $class $end
}

array set record {}
set detail [open $build_dir/reports/hold_classes_pins.txt w]
set buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr buffers
  set pin_classes {}
  foreach pin [delayed_pins $inst] {
    set name [lindex $pin 1]
    if {![info exists class_of($name)]} {
      set class_of($name) [pin_class {*}$pin]
      lassign $class_of($name) class end
      lappend record($class,pin) $name
      if {$end ne ""} {
        lappend record($class,skew) [expr {[$end clk_skew] * 1e12}]
        lappend record($class,margin) [expr {[$end margin] * 1e12}]
        lappend record($class,slack) [expr {[$end slack] * 1e12}]
      }
    }
    lappend pin_classes [lindex $class_of($name) 0]
  }
  set pin_classes [lsort -unique $pin_classes]
  set class [expr {[llength $pin_classes] == 1 ? [lindex $pin_classes 0] : "several classes"}]
  lappend record($class,buffer) [$inst getName]
  lappend record($class,area) [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}

proc mean {values} {
  if {![llength $values]} {
    return "-"
  }
  format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc field {class key} {
  expr {[info exists ::record($class,$key)] ? $::record($class,$key) : {}}
}

set report [open $build_dir/reports/hold_classes.txt w]
puts $report "hold buffers on the $stage database: $buffers"
puts $report [format "%-22s %8s %10s %8s %6s %6s %11s %11s %11s" class buffers "area um2" pins SS FF "skew ps" "hold ps" "slack ps"]
set classes [lsort -unique [lmap key [array names record] { lindex [split $key ,] 0 }]]
foreach class $classes {
  puts $report [format "%-22s %8d %10.2f %8d %6d %6d %11s %11s %11s" $class [llength [field $class buffer]] \
    [expr {[llength [field $class area]] ? [tcl::mathop::+ {*}[field $class area]] : 0.0}] \
    [llength [field $class pin]] [llength [field $class SS]] [llength [field $class FF]] [mean [field $class skew]] [mean [field $class margin]] [mean [field $class slack]]]
}
puts $report "skew, hold and slack: means over the delayed pins, of the worst hold path to each at the corner that binds it (SS, FF)"
close $detail

# cells, area and leakage of the whole block, for comparison between layouts
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $report [format "cells without fill and taps: %d, %.1f um2 (macros included)" $cells $area]
with_output_to_variable power {report_power -corner SS}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
  error "hold classes: no total in the power report"
}
puts $report "leakage at SS: [format %.3f [expr {$leakage * 1e3}]] mW"
close $report
puts [read [open $build_dir/reports/hold_classes.txt]]
