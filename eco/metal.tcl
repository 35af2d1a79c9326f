set flow_corners {SS FF}
source [file join [file dirname [info script]] ../flow/settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
lappend tree_stages start
read_stage start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/final/reports
file mkdir $reports

# the credit bypass at gate level: the length operand's loads in the credit compare and subtract move to AND2
# spares whose other input is the inverted no_credit bit (the QN of the context word's bit 2 in the update stage)
set length_nets {u_ctx_engine.payload_length[*]}
set select_flop {u_ctx_engine.entry[0][2]$_DFFE_PP_}

# names as the netlist gives them, with the brackets of flattened names unescaped
proc plain {name} {
  string map {\\ {}} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
}

# the registers that a pin's cell reaches through logic
proc reached_registers {iterm} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list [$inst getName]]
  }
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  set reached {}
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[dict exists $seen [$next getName]]} {
          continue
        }
        dict set seen [$next getName] 1
        if {[is_register $next]} {
          lappend reached [$next getName]
        } else {
          lappend queue $next
        }
      }
    }
  }
  return $reached
}

# the descriptor's length field, which keeps the length as it is
proc is_length_register {name} {
  set name [plain $name]
  expr {[regexp {^u_ctx_engine\.dsc\[([0-9]|1[0-5])\]\$} $name] || [regexp {^u_ctx_engine\.done_length\[} $name]}
}

# what a pin's cell feeds: the descriptor's length, the credit check, or both
proc load_class {iterm} {
  set registers [reached_registers $iterm]
  if {![llength $registers]} {
    error "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no register"
  }
  set length 0
  set credit 0
  foreach name $registers {
    if {[is_length_register $name]} {
      set length 1
    } else {
      set credit 1
    }
  }
  expr {$length && $credit ? "both" : ($length ? "length" : "credit")}
}

# the operand's loads, through the buffers that repair put on it and into an inverter that feeds both the length
# and the credit check; each load with its polarity and the nearest net of true polarity on its way
proc split_loads {net parity true_net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    set next [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {[string match spare_* [$inst getName]]} {
      error "metal: [$net getName] already reaches the spare [$inst getName]"
    }
    if {[regexp {^(BUF|HB)} $master] && $next ne "NULL"} {
      lappend loads {*}[split_loads $next $parity [expr {$parity ? $true_net : $next}]]
      continue
    }
    set class [load_class $iterm]
    if {$class eq "both" && [string match INV* $master] && $next ne "NULL"} {
      lappend loads {*}[split_loads $next [expr {!$parity}] $true_net]
    } elseif {$class eq "both"} {
      error "metal: [$inst getName]/[[$iterm getMTerm] getName] feeds both the descriptor's length and the credit check"
    } else {
      lappend loads [list $iterm $parity $class $true_net]
    }
  }
  return $loads
}

# the nearest free spare of a kind, the cluster's and the grid's alike
set taken [dict create]
proc take_spare {kind x y} {
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(c|g\\d+)_${kind}_\\d+\$" $name] || [dict exists $::taken $name]} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set gap [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $kind"
  }
  dict set ::taken [$best getName] 1
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  return $best
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] load_x load_y
    set x [expr {$x + $load_x / [llength $iterms]}]
    set y [expr {$y + $load_y / [llength $iterms]}]
  }
  list $x $y
}

# the most common net among loads
proc common_net {nets} {
  set counts [dict create]
  foreach net $nets {
    dict incr counts $net
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

# the sixteen bits of the operand
set bits {}
foreach net [$block getNets] {
  if {[regexp {^u_ctx_engine\.payload_length\[(\d+)\]$} [plain [$net getName]] -> bit]} {
    lappend bits [list $bit $net]
  }
}
set bits [lsort -integer -index 0 $bits]
if {[llength $bits] != 16} {
  error "metal: [llength $bits] nets match $length_nets, 16 expected"
}

# the select: no_credit's complement, the QN of the context word's bit 2 in the update stage
set flop ""
foreach inst [$block getInsts] {
  if {[plain [$inst getName]] eq $select_flop} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "metal: no register $select_flop"
}
set select_net [[$flop findITerm QN] getNet]

# each bit: an AND2 gives the gated operand to the credit loads of true polarity, a NAND2 its complement to those
# that an inverter of both paths fed
set report [open $reports/metal.txt w]
set touched [dict create [$select_net getName] 1]
set used {}
set select_loads {}
global_route -start_incremental
foreach item $bits {
  lassign $item bit net
  set true_loads {}
  set inverted_loads {}
  set kept 0
  foreach load [split_loads $net 0 $net] {
    lassign $load iterm parity class true_net
    if {$class eq "length"} {
      incr kept
    } elseif {$parity} {
      lappend inverted_loads [list $iterm $true_net]
    } else {
      lappend true_loads [list $iterm $true_net]
    }
  }
  if {![llength $true_loads] && ![llength $inverted_loads]} {
    error "metal: no credit load on [$net getName]"
  }
  foreach loads [list $true_loads $inverted_loads] kind {and2 nand2} suffix {{} _n} {
    if {![llength $loads]} {
      continue
    }
    set iterms [lmap load $loads { lindex $load 0 }]
    set source [common_net [lmap load $loads { [lindex $load 1] getName }]]
    set gate [take_spare $kind {*}[centroid $iterms]]
    set gated [odb::dbNet_create $block "u_ctx_engine.credit_length$suffix\\\[$bit\\\]"]
    [$gate findITerm A] connect [$block findNet $source]
    [$gate findITerm Y] connect $gated
    lappend select_loads [$gate findITerm B]
    dict set touched $source 1
    dict set touched [$gated getName] 1
    foreach iterm $iterms {
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $gated
    }
    lappend used $gate
    puts $report "bit $bit: [$gate getName] ($kind) from $source to [llength $iterms] credit loads"
  }
  puts $report "bit $bit: $kept loads of the descriptor's length left on the operand"
}

# the select: the flop's QN is a weak output, so a spare buffer beside the flop takes it, and drives one spare
# buffer for each group of gates, the groups no wider than select_span_um along the axis on which the gates spread
# most, each buffer nearest its group's centre
set select_span_um 40.0
set spread {}
foreach axis {0 1} {
  set values [lmap iterm $select_loads { lindex [center [$iterm getInst]] $axis }]
  lappend spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
set axis [expr {[lindex $spread 1] > [lindex $spread 0] ? 1 : 0}]
set ordered [lsort -real -index 1 [lmap iterm $select_loads { list $iterm [lindex [center [$iterm getInst]] $axis] }]]
set groups {}
set group {}
foreach item $ordered {
  lassign $item iterm position
  if {[llength $group] && $position - $group_start > $select_span_um} {
    lappend groups $group
    set group {}
  }
  if {![llength $group]} {
    set group_start $position
  }
  lappend group $iterm
}
lappend groups $group

set root [take_spare buf {*}[center $flop]]
set select_root [odb::dbNet_create $block u_ctx_engine.no_credit_root]
[$root findITerm A] connect $select_net
[$root findITerm Y] connect $select_root
dict set touched [$select_root getName] 1
lappend used $root
puts $report "select [$select_net getName] from $select_flop, buffered beside it by [$root getName]"
set index 0
foreach group $groups {
  set buffer [take_spare buf {*}[centroid $group]]
  set select_buffered [odb::dbNet_create $block u_ctx_engine.no_credit_n$index]
  [$buffer findITerm A] connect $select_root
  [$buffer findITerm Y] connect $select_buffered
  dict set touched [$select_buffered getName] 1
  foreach iterm $group {
    $iterm connect $select_buffered
  }
  lappend used $buffer
  puts $report "select group $index: [$buffer getName] to [llength $group] gates"
  incr index
}

# the tie nets that the used spares left
foreach inst $used {
  regexp {^(spare_(c|g\d+))_} [$inst getName] -> group
  dict set touched ${group}_lo 1
}

# dont_touch stays on every spare gate but those used
set cleared 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c|g\d+)_} [$inst getName]] && ![$inst isDoNotTouch]} {
    incr cleared
  }
}
if {$cleared != [llength $used]} {
  error "metal: $cleared spare gates lack dont_touch, [llength $used] used"
}
puts $report "spares without dont_touch: $cleared, all of them used"

# the report: each spare used, its place and its distances, centre to centre
foreach inst $used {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    # an input joins its net at the nearest pin, and an output reaches its farthest load
    set near ""
    set far 0.0
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set gap [distance $inst [$other getInst]]
        set far [expr {max($far, $gap)}]
        set near [expr {$near eq "" ? $gap : min($near, $gap)}]
      }
    }
    set reach [expr {[$iterm isOutputSignal] ? $far : $near}]
    lappend pins "[[$iterm getMTerm] getName]=[$net getName] ([format %.1f $reach] um)"
  }
  lassign [center $inst] inst_x inst_y
  puts $report "spare [$inst getName] [[$inst getMaster] getName] at [format %.2f $inst_x] [format %.2f $inst_y]: [join $pins {, }]"
}

# only the nets whose pins changed lose their wires; no cell is added, moved, resized or removed
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal: net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "spares used [llength $used], nets rerouted $rerouted"
close $report
puts [exec cat $reports/metal.txt]

global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

# the database and DEF are written before extraction, which drops the router's patches
write_stage final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/palmas_toe.spef
read_spef $build_dir/final/palmas_toe.spef
report_round_timing $reports/end.txt
report_checks -path_delay max -scene SS -through [get_nets u_ctx_engine.credit_length*] -group_path_count 20 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 1 > $reports/credit_paths_SS.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
