set flow_corners {SS FF}
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(CHECK_STAGE)
read_stage $stage
if {[file exists $build_dir/$stage/palmas_toe.spef]} {
  read_spef $build_dir/$stage/palmas_toe.spef
} else {
  estimate_parasitics -placement
}
file mkdir $build_dir/reports

# rise arrival at a register's clock pin, midway between early and late
proc arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# registers on the paths of the data ports; the test controls and resets reach every register and stay out
set controls {core_clk cfg_clk fab_clk scan_en test_mode core_rst_n cfg_rst_n fab_rst_n}
set inputs [lmap port [get_ports -filter "direction == input"] {
  expr {[get_name $port] in $controls ? [continue] : $port}
}]
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set registers [get_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[$pin instance] ne "NULL"} {
    dict set registers [get_name [$pin instance]] 1
  }
}

# the allowance of the sign-off clocks check on ASAP7: 5% of the clock's period, and never under 30 ps
set report [open $build_dir/reports/${stage}_port_registers.txt w]
set outside 0

# clocked apart for the AXI4-Lite readies' budget, as the sign-off configuration lists them
set offset_registers {u_core_axil_reset.stage2_fall_n*}
foreach clock {core_clk cfg_clk fab_clk} {
  set allowance [expr {max(30.0, 0.05 * [get_property [get_clocks $clock] period])}]
  foreach scene {SS FF} {
    set mean [mean_clock_arrival $clock $scene]
    set count 0
    set worst 0.0
    set worst_pin ""
    foreach name [dict keys $registers] {
      # clock gates sit higher in the tree on purpose and are no sinks of it
      set pin [get_pins -quiet $name/CLK]
      if {$pin eq "" || [get_pins -quiet $name/GCLK] ne ""} {
        continue
      }
      set time [arrival $pin $clock $scene]
      if {$time eq ""} {
        continue
      }
      set gap [expr {$time - $mean}]
      set offset 0
      foreach pattern $offset_registers {
        set offset [expr {$offset || [string match $pattern $name]}]
      }
      if {$offset} {
        puts $report "$clock $scene [format %+6.1f $gap] ps $name, clocked apart on purpose"
        continue
      }
      incr count
      if {abs($gap) > abs($worst)} {
        set worst $gap
        set worst_pin $name
      }
      if {abs($gap) > $allowance} {
        incr outside
        puts $report "$clock $scene [format %+6.1f $gap] ps $name"
      }
    }
    puts $report "$clock $scene: $count port registers, mean [format %.1f $mean] ps, worst [format %+.1f $worst] ps at $worst_pin,\
      allowance [format %.1f $allowance] ps"
    if {!$count} {
      error "port registers: none found on $clock"
    }
  }
}
puts $report "port registers beyond their allowance: $outside"

# the AXI4-Lite slave's first core reset stages sample the reset port no earlier than the core's first stage,
# with 20 ps to spare between the latest core and the earliest slave arrival, so that the slave's readies
# never see a core reset later than the core does
proc arrival_range {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "port registers: no rise of $clock at [get_full_name $pin]"
  }
  list $early $late
}
set order_faults 0
set core_first [get_pins -quiet u_core_reset.stage1_n*/CLK]
set slave_first [get_pins -quiet {u_core_axil_reset.stage1_rise_n*/CLK u_core_axil_reset.stage1_fall_n*/CLK}]
if {[llength $core_first] != 1 || [llength $slave_first] != 2} {
  error "port registers: the core's and the slave's first reset stages are not all there"
}
foreach scene {SS FF} {
  set core_late [lindex [arrival_range $core_first core_clk $scene] 1]
  foreach pin $slave_first {
    set gap [expr {[lindex [arrival_range $pin cfg_clk $scene] 0] - $core_late}]
    puts $report "$scene reset sampling: [get_full_name $pin] [format %+.1f $gap] ps after the core's first stage"
    if {$gap < 20.0} {
      incr order_faults
    }
  }
}
puts $report "slave reset stages sampling too early: $order_faults"
close $report
puts "port registers beyond their allowance: $outside, slave reset stages sampling too early: $order_faults"
if {$outside || $order_faults} {
  error "port registers: $outside beyond their allowance, $order_faults slave reset stages sampling too early"
}
