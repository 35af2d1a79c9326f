source [file join [file dirname [info script]] settings.tcl]
read_stage spares
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# scan flops by clock domain; the reset synchronizers have no scan twin and stay out
array set domain_flops {core_clk {} cfg_clk {} fab_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }

  # spare flops have their clock tied and stay out of the chains
  if {[string match spare_flop_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists domain_flops($root)]} {
    error "scan stitch: [$inst getName] is clocked from '$root'"
  }
  lappend domain_flops($root) [list $inst {*}[center $inst]]
}

# one path through a group of flops that goes down its west half and comes back up its east half, so that both
# ends of the chain lie at the north edge near the test pins
proc snake {flops} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lrange $flops 0 [expr {$half - 1}]]
  set east [lrange $flops $half end]
  set order {}
  foreach side [list $west $east] direction {down up} {
    set band 2.7
    set rows {}
    foreach flop $side {
      dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $rows $key]]
      if {$turn} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set turn [expr {!$turn}]
    }
  }
  return [lmap flop $order { lindex $flop 0 }]
}

# 14 chains on core_clk in strips of equal count from west to east, then one each on cfg_clk and fab_clk
set core_flops [lsort -real -index 1 $domain_flops(core_clk)]
set core_chains 14
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [snake [lrange $core_flops $first $last]]
}
lappend chains [snake $domain_flops(cfg_clk)] [snake $domain_flops(fab_clk)]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# scan_out is tied low until now: its port buffer takes the chain's last flop instead of the tie
proc drive_scan_out {name net} {
  set port_net [port_net $name]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set tie_net ""
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input connect $net
  } else {
    if {$driver ne ""} {
      set tie_net $port_net
      $driver disconnect
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] "${name}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  if {$tie_net ne "" && $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

set lengths {}
set index 0
foreach chain $chains {
  if {![llength $chain]} {
    error "scan stitch: chain $index is empty"
  }
  set from [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $from
    set from [output_net $inst]
  }
  drive_scan_out "scan_out\[$index\]" $from
  lappend lengths [llength $chain]
  incr index
}
puts "scan stitch: chains of [join $lengths {, }] flops"

# scan_en: a buffer for each run of 32 flops of a chain, and one for each chain above them
set scan_enable [port_net scan_en]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set root_master [$db findMaster BUFx6f_ASAP7_75t_L]
set buffers 0
set index 0
foreach chain $chains {
  set root [odb::dbInst_create $block $root_master "scan_enable_root_$index"]
  set root_net [odb::dbNet_create $block "scan_enable_chain_$index"]
  [$root findITerm A] connect $scan_enable
  [$root findITerm Y] connect $root_net
  set x_sum 0.0
  set y_sum 0.0
  for {set start 0} {$start < [llength $chain]} {incr start 32} {
    set run [lrange $chain $start [expr {$start + 31}]]
    set leaf [odb::dbInst_create $block $leaf_master "scan_enable_leaf_${index}_[expr {$start / 32}]"]
    set leaf_net [odb::dbNet_create $block "scan_enable_${index}_[expr {$start / 32}]"]
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    set leaf_x 0.0
    set leaf_y 0.0
    foreach inst $run {
      [$inst findITerm SE] connect $leaf_net
      lassign [center $inst] x y
      set leaf_x [expr {$leaf_x + $x / [llength $run]}]
      set leaf_y [expr {$leaf_y + $y / [llength $run]}]
    }
    $leaf setLocation [expr {int($leaf_x * $dbu)}] [expr {int($leaf_y * $dbu)}]
    $leaf setPlacementStatus PLACED
    set x_sum [expr {$x_sum + $leaf_x}]
    set y_sum [expr {$y_sum + $leaf_y}]
    incr buffers
  }
  set leaves [expr {([llength $chain] + 31) / 32}]
  $root setLocation [expr {int($x_sum / $leaves * $dbu)}] [expr {int($y_sum / $leaves * $dbu)}]
  $root setPlacementStatus PLACED
  incr buffers
  incr index
}
puts "scan stitch: $buffers buffers on scan_en"
write_stage scan
