set flow_corners {SS FF}
source [file join [file dirname [info script]] ../flow/settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set previous $::env(ECO_FROM)
set round $::env(ECO_ROUND)
lappend tree_stages $previous
read_stage $previous
set block [ord::get_db_block]
set reports $build_dir/$round/reports
file mkdir $reports

# sign-off's extraction of the previous round
read_spef -corner SS $::env(ECO_SPEF_SS)
read_spef -corner FF $::env(ECO_SPEF_FF)
report_round_timing $reports/start.txt

# ends that the credit bypass of the metal revision will slow, by the delay that its trial measured: their capture
# clock pins take that delay on top of the constraints' 25 ps of setup uncertainty, so that the repair leaves the
# bypass room to be made in metal
if {[info exists ::env(ECO_KNOWN_CHANGE)] && $::env(ECO_KNOWN_CHANGE) ne ""} {
  set setup_uncertainty 25
  set file [open $::env(ECO_KNOWN_CHANGE)]
  set known 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([^#\s]\S*)\s+(\S+)} $line -> pin delay]} {
      regsub {/[^/]+$} $pin /CLK clock_pin
      set_clock_uncertainty -setup [expr {$setup_uncertainty + $delay}] [get_pins $clock_pin]
      incr known
    }
  }
  close $file
  puts "eco: $known ends held to the delay of the known change"
  report_round_timing $reports/start_known.txt
}

# every instance before the repair
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

# sizing and threshold swaps first, buffers only where those leave a miss, and then aimed at met alone: aimed at
# the margin, the buffer pass once took 3,299 buffers and 4,485 resized cells for an end that sizing had left at
# -0.04 ps, 9% of the block against the ECO's 3%
if {[info exists ::eco_repair_config]} {
  set_opt_config {*}$::eco_repair_config
}
remove_fillers
global_route -start_incremental

# nets that the bypass's trial found over a slew or capacitance limit: a buffer beside the driver takes all the
# net's loads, so that the branch that the metal change adds hangs on the buffer and not on the driver, which can be
# a weak cell kept as synthesis made it; dont_touch keeps the repair from taking the buffer out again
if {[info exists ::env(ECO_KNOWN_NETS)] && $::env(ECO_KNOWN_NETS) ne ""} {
  set file [open $::env(ECO_KNOWN_NETS)]
  set buffered 0
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set net [get_nets $name]
    if {$net eq ""} {
      error "eco: the trial names the net $name, which this layout lacks"
    }
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    set feed [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $loads -buffer_name credit_feed \
                -net_name credit_feed]
    $feed setDoNotTouch 1
    puts "eco: $name buffered by [$feed getName] before its [llength $loads] loads"
    incr buffered
  }
  close $file
  puts "eco: $buffered nets of the known change buffered"
}

repair_timing -setup -sequence {vt_swap size} -setup_margin $::env(ECO_SETUP_MARGIN)
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -sequence {vt_swap size buffer} -setup_margin 0
}

# hold repair only where an end misses, since the repair also pads ends that meet narrowly and each pad is one
# more changed instance
if {[sta::worst_slack -min -scene SS] < 0 || [sta::worst_slack -min -scene FF] < 0} {
  repair_timing -hold -hold_margin 0
}

# only new and resized cells are placed again
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets on new, moved and resized cells lose their wires, except where a threshold swap kept the pins in place
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set twin_shapes {}
    foreach mpin [$twin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend twin_shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    if {$shapes ne $twin_shapes} {
      return 0
    }
  }
  return 1
}
set db [ord::get_db]
set added 0
set resized 0
set moved 0
set swapped 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set state [instance_state $inst]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] old_master location orient nets
    if {$state eq [dict get $before $name]} {
      continue
    }
    if {$old_master ne [$master getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient] && $nets eq [lindex $state 3]
        && [same_footprint [$db findMaster $old_master] $master]} {
      incr swapped
      continue
    }
    foreach net $nets {
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
  }
  foreach net [lindex $state 3] {
    if {$net ne ""} {
      dict set touched $net 1
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    foreach net [lindex [dict get $before $name] 3] {
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $added added, $resized resized ($swapped in place with the same footprint), $moved moved, $rerouted nets to route"

global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antennas.txt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# the database and DEF are written before extraction, which drops the router's patches
write_stage $round
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$round/palmas_toe.spef
read_spef $build_dir/$round/palmas_toe.spef
report_round_timing $reports/end.txt
