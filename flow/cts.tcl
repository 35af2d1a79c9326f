set flow_corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]
read_stage place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# the SRAMs' clock pins leave the net until the register tree stands, or the tree builder clocks them early
# on a macro tree of their own
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

# flops clocked from their clock's port, ahead of the tree, stay off it: the AXI4-Lite slave's falling-edge
# copy of the core reset launches half a cfg_clk cycle before the readies that it gates are sampled, and the
# core's first reset stage must sample the reset port before the slave's first stages do, so that the slave
# never sees a core reset later than the core
set port_clocked [dict create {u_core_axil_reset.stage2_fall_n*} cfg_clk {u_core_reset.stage1_n*} core_clk]
set port_flops {}
dict for {pattern clock} $port_clocked {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend port_flops [list $inst $clock]
      [$inst findITerm CLK] disconnect
      incr found
    }
  }
  if {$found != 1} {
    error "cts: $found flops match $pattern, expected one"
  }
}

# the platform estimates clock wires at 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30 \
  -apply_ndr root_only

# the clock port above a net, through buffers and inverters only, so that no gated net is taken
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# each SRAM takes a buffer of its own on the net three tree stages above the nearest register leaf, so that
# it is clocked about two stages ahead of the registers around its pins. Its inputs need 50 ps of hold and
# had over 150 ps of setup slack at SS, and its read data starts the key compare
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers >= 4} {
    lappend leaves [list $inst {*}[center [$inst getBBox]]]
  }
}
# A feed net takes at most two SRAM buffers: nine on one net once loaded it with 80 fF and slowed every register
# below it by about 30 ps at SS, the descriptor port's output registers among them
proc feed_net {leaf_inst} {
  set feed [[$leaf_inst findITerm A] getNet]
  for {set level 0} {$level < 2} {incr level} {
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set feed [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }
  return $feed
}
set feed_macros [dict create]
set index 0
foreach pin $macro_pins {
  set inst [$pin getInst]
  lassign [center [$pin getBBox]] pin_x pin_y
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf leaf_inst x y
    if {[ungated_root [[$leaf_inst findITerm A] getNet]] ne "core_clk"} {
      continue
    }
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf_inst]
  }
  set feed ""
  foreach candidate [lsort -real -index 0 $candidates] {
    set net [feed_net [lindex $candidate 1]]
    set name [$net getName]
    if {![dict exists $feed_macros $name] || [dict get $feed_macros $name] < 2} {
      set feed $net
      dict incr feed_macros $name
      break
    }
  }
  if {$feed eq ""} {
    error "cts: no feed net left for [$inst getName]"
  }
  $pin connect $feed
  set side [expr {[$inst getOrient] eq "MY" ? 1.0 : -1.0}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {$pin_x / double($dbu) + $side * 1.5}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name macro_clock_$index -net_name macro_clock_$index
  incr index
}

# the tree builder sized each feed net's driver for the tree's own loads, and a BUFx4f that took two SRAM
# buffers more drove 22 fF with 75 ps of slew, which made the descriptor port's registers below it 45 ps late
# at SS, so a feed net with SRAM buffers gets a BUFx12f driver at least
set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach name [dict keys $feed_macros] {
  foreach iterm [[$block findNet $name] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUFx(\d+)} [[$driver getMaster] getName] -> drive] && $drive < 12} {
      $driver swapMaster $strong
    }
  }
}

detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1

# rise arrival at a pin, midway between early and late
proc arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "cts: no rise of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# register clock pins of a clock by instance name, without SRAMs and clock gates
proc tree_registers {clock} {
  set registers {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![get_property $cell is_macro] && [get_pins -quiet [get_full_name $cell]/GCLK] eq ""} {
      dict set registers [get_full_name $cell] $pin
    }
  }
  return $registers
}

# crossing registers: captures in the fanout of the other clock's registers, and their launchers
set_propagated_clock [all_clocks]
set registers [dict create cfg_clk [tree_registers cfg_clk] core_clk [tree_registers core_clk]]
set crossing [dict create cfg_clk {} core_clk {}]
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  set captures {}
  foreach pin [get_fanout -from [all_registers -clock [get_clocks $from] -output_pins] -endpoints_only] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $to $name]} {
      lappend captures $pin
      dict set crossing $to $name [dict get $registers $to $name]
    }
  }
  foreach pin [get_fanin -to $captures -startpoints_only] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $from $name]} {
      dict set crossing $from $name [dict get $registers $from $name]
    }
  }
}
foreach clock {cfg_clk core_clk} {
  if {![dict size [dict get $crossing $clock]]} {
    error "cts: no $clock register on a path between cfg_clk and core_clk"
  }
}

proc crossing_arrival {clock scene} {
  set pins [dict values [dict get $::crossing $clock]]
  expr {[tcl::mathop::+ {*}[lmap pin $pins {arrival $pin $clock $scene}]] / [llength $pins]}
}

# the balance is judged on the later stages' estimate, because the M5 clock wires that the tree was built on put
# the crossing core_clk registers about 5 ps early at FF
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
estimate_parasitics -placement

# cfg_clk registers exchange single-cycle paths with core_clk ones, so delay cells at the cfg_clk root bring
# the mean arrival of its crossing registers up to that of the core_clk registers at the other end, which sit
# later than core_clk's average register. The smaller cfg_clk tree is early by more at FF than at SS, and hold
# is met at FF, so the balance is made there
set step 0
while {[set gap [expr {[crossing_arrival core_clk FF] - [crossing_arrival cfg_clk FF]}]] > 4.0} {
  set root [get_nets -of_objects [get_ports cfg_clk]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $root -buffer_name cfg_clk_delay_$step -net_name cfg_clk_delay_$step
  estimate_parasitics -placement
  incr step
}
puts "cts: $step delay cells at the cfg_clk root, [format %.1f $gap] ps left at FF between the crossing registers,\
  [format %.1f [expr {[crossing_arrival core_clk SS] - [crossing_arrival cfg_clk SS]}]] ps at SS"

# each with a buffer of its own at the pin, so that the pin's net stays short; the core's first reset stage
# moves beside it too, since only its hold to the second stage is timed
set index 0
foreach flop $port_flops {
  lassign $flop inst clock
  lassign [center [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]] pin_x pin_y
  set buffer_x [expr {$pin_x / double($dbu)}]
  set buffer_y [expr {$pin_y / double($dbu) - 2.16}]
  if {[string match {u_core_reset.*} [$inst getName]]} {
    $inst setLocation $pin_x [expr {$pin_y - int(4.32 * $dbu)}]
  }
  [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/CLK] \
    -location [list $buffer_x $buffer_y] -buffer_name ${clock}_port_$index -net_name ${clock}_port_$index
  incr index
}
detailed_placement
estimate_parasitics -placement

set report [open $build_dir/reports/cts_arrivals.txt w]
foreach scene {SS FF} {
  set mean [mean_clock_arrival core_clk $scene]
  puts $report "$scene mean register arrival: core_clk [format %.1f $mean] ps, cfg_clk [format %.1f [mean_clock_arrival cfg_clk $scene]] ps"
  puts $report "$scene mean crossing register arrival: core_clk [format %.1f [crossing_arrival core_clk $scene]] ps\
    ([dict size [dict get $crossing core_clk]]), cfg_clk [format %.1f [crossing_arrival cfg_clk $scene]] ps\
    ([dict size [dict get $crossing cfg_clk]])"
  foreach macro_pin $macro_pins {
    set pin [get_pins [[$macro_pin getInst] getName]/clk]
    puts $report "$scene [format %+6.1f [expr {[arrival $pin core_clk $scene] - $mean}]] ps [get_full_name $pin]"
  }
}
close $report

# the tree's own estimate for the rest of the stage
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source $flow_dir/scan_restitch.tcl

# port budgets follow the tree from here on
read_sdc $flow_dir/palmas_toe_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup only: hold is repaired at global route, on the clock nets' routes
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/cts_wns.txt
report_tns > $build_dir/reports/cts_tns.txt
report_worst_slack -min > $build_dir/reports/cts_hold.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $build_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build_dir/reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.txt
report_clock_latency -digits 1 > $build_dir/reports/cts_latency.txt
report_design_area > $build_dir/reports/cts_area.txt
write_stage cts
