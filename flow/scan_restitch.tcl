# the chains again, once the tree stands: each chain takes whole leaves of the tree, and the flops of one leaf
# follow each other, so that most shift paths see no skew and need no hold buffer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc place_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# the flop whose QN feeds a scan input, back through repeaters
proc scan_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# flops by clock and leaf, the leaf being the cell that drives the clock pin
array set leaf_flops {}
array set domain_leaves {core_clk {} cfg_clk {} fab_clk {}}
set old_length 0.0
set old_hops 0
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_flop_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [clock_root $clock_pin]
  if {![info exists domain_leaves($root)]} {
    error "scan restitch: [$inst getName] is clocked from '$root'"
  }
  set leaf [[driver_of [$clock_pin getNet]] getInst]
  if {![info exists leaf_flops($leaf)]} {
    set leaf_flops($leaf) {}
    lappend domain_leaves($root) $leaf
  }
  lappend leaf_flops($leaf) [list $inst {*}[place_of $inst]]
  set source [scan_source [$inst findITerm SI]]
  if {$source ne ""} {
    lassign [place_of $inst] x y
    lassign [place_of $source] source_x source_y
    set old_length [expr {$old_length + abs($x - $source_x) + abs($y - $source_y)}]
    set source_leaf [[driver_of [[$source findITerm CLK] getNet]] getInst]
    if {$source_leaf ne $leaf} {
      incr old_hops
    }
  }
  incr flops
}

proc leaf_center {leaf} {
  set x 0.0
  set y 0.0
  foreach flop $::leaf_flops($leaf) {
    set x [expr {$x + [lindex $flop 1]}]
    set y [expr {$y + [lindex $flop 2]}]
  }
  set count [llength $::leaf_flops($leaf)]
  list $leaf [expr {$x / $count}] [expr {$y / $count}] $count
}

# leaves cut into groups of about equal flop count along x
proc split_by_x {leaves parts} {
  set leaves [lsort -real -index 1 $leaves]
  set total 0
  foreach leaf $leaves {
    incr total [lindex $leaf 3]
  }
  set groups {}
  set group {}
  set count 0
  set part 1
  foreach leaf $leaves {
    lappend group $leaf
    incr count [lindex $leaf 3]
    if {$part < $parts && $count >= $part * $total / double($parts)} {
      lappend groups $group
      set group {}
      incr part
    }
  }
  lappend groups $group
  return $groups
}

# leaves in bands of y, the bands taken north to south or south to north, alternately west and east in a band
proc band_order {leaves direction} {
  set band 12.0
  set rows {}
  foreach leaf $leaves {
    dict lappend rows [expr {int(floor([lindex $leaf 2] / $band))}] $leaf
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set order {}
  set turn 0
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {$turn} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set turn [expr {!$turn}]
  }
  return $order
}

proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

# a short path through the flops of one leaf from the one nearest the flop before: nearest neighbour first,
# then reversed stretches wherever that shortens it
proc leaf_path {flops start} {
  set path {}
  set here $start
  while {[llength $flops]} {
    set best 0
    set best_distance 1e12
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set length [distance $here [lindex $flops $index]]
      if {$length < $best_distance} {
        set best $index
        set best_distance $length
      }
    }
    set here [lindex $flops $best]
    lappend path $here
    set flops [lreplace $flops $best $best]
  }
  set path [linsert $path 0 $start]
  set count [llength $path]
  set better 1
  while {$better} {
    set better 0
    for {set i 0} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set a [lindex $path $i]
        set b [lindex $path [expr {$i + 1}]]
        set c [lindex $path $j]
        set gain [expr {[distance $a $b] - [distance $a $c]}]
        if {$j + 1 < $count} {
          set d [lindex $path [expr {$j + 1}]]
          set gain [expr {$gain + [distance $c $d] - [distance $b $d]}]
        }
        if {$gain > 1e-6} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
          set better 1
        }
      }
    }
  }
  lrange $path 1 end
}

# the tree cell some levels above a leaf, through buffers and clock gates
proc branch_of {leaf levels} {
  set inst $leaf
  for {set level 0} {$level < $levels} {incr level} {
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL" || [driver_of $net] eq ""} {
      break
    }
    set inst [[driver_of $net] getInst]
  }
  return $inst
}

# one chain through a group of leaves: down the west half and up the east half, so that both ends lie north;
# leaves of one branch of the tree are taken together, so that neighbours part low in the tree
proc leaf_chain {leaves} {
  set branches {}
  foreach leaf $leaves {
    dict lappend branches [branch_of [lindex $leaf 0] $::branch_levels] $leaf
  }
  set units {}
  dict for {branch members} $branches {
    set x 0.0
    set y 0.0
    set count 0
    foreach leaf $members {
      lassign $leaf name leaf_x leaf_y leaf_count
      set x [expr {$x + $leaf_x * $leaf_count}]
      set y [expr {$y + $leaf_y * $leaf_count}]
      incr count $leaf_count
    }
    lappend units [list $members [expr {$x / $count}] [expr {$y / $count}] $count]
  }
  lassign [split_by_x $units 2] west east
  set order [concat [band_order $west down] [band_order $east up]]
  set north [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 2 }]]
  set last [list start [lindex $order 0 1] $north]
  set chain {}
  foreach unit [lrange $order 0 end-1] {
    foreach leaf [leaf_path [lindex $unit 0] $last] {
      set path [leaf_path $::leaf_flops([lindex $leaf 0]) $last]
      lappend chain {*}[lmap flop $path { lindex $flop 0 }]
      set last [lindex $path end]
    }
  }

  # the last branch is walked back from the north, so that the chain ends there too
  set end [list end [lindex $order end 1] $north]
  set tail {}
  foreach leaf [leaf_path [lindex $order end 0] $end] {
    set path [leaf_path $::leaf_flops([lindex $leaf 0]) $end]
    lappend tail {*}[lmap flop $path { lindex $flop 0 }]
    set end [lindex $path end]
  }
  return [concat $chain [lreverse $tail]]
}

# branches five levels above the leaves: fewer or more levels left more shift paths that part near the root
set branch_levels 5
set chains {}
foreach group [split_by_x [lmap leaf $domain_leaves(core_clk) { leaf_center $leaf }] 14] {
  lappend chains [leaf_chain $group]
}
foreach domain {cfg_clk fab_clk} {
  lappend chains [leaf_chain [lmap leaf $domain_leaves($domain) { leaf_center $leaf }]]
}

# the net behind each scan input's port buffer, and the pin ahead of each scan output's buffers
set heads {}
set tails {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  lappend heads $net
  set iterm [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
  set pin ""
  while {$iterm ne "" && [is_repeater [$iterm getInst]]} {
    set pin [[$iterm getInst] findITerm A]
    set net [$pin getNet]
    set driver [driver_of $net]
    if {[llength [loads_of $net]] > 1 || $driver eq "" || ![is_repeater [$driver getInst]]} {
      break
    }
    set iterm $driver
  }
  if {$pin eq ""} {
    error "scan restitch: no buffer ahead of scan_out\[$index\]"
  }
  lappend tails $pin
}

# repeaters that drive nothing, counted before the change, so that only the ones it leaves idle are taken out
proc idle_repeaters {} {
  set idle {}
  foreach inst [$::block getInsts] {
    if {![is_repeater $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || (![llength [loads_of $net]] && ![llength [$net getBTerms]])} {
      lappend idle $inst
    }
  }
  return $idle
}
set idle_before [lmap inst [idle_repeaters] { $inst getName }]

foreach chain $chains {
  foreach inst $chain {
    [$inst findITerm SI] disconnect
  }
}
foreach pin $tails {
  $pin disconnect
}

proc ancestry {leaf} {
  if {![info exists ::ancestry($leaf)]} {
    set path [list $leaf]
    for {set level 1} {$level < 24} {incr level} {
      set up [branch_of [lindex $path end] 1]
      if {$up eq [lindex $path end]} {
        break
      }
      lappend path $up
    }
    set ::ancestry($leaf) $path
  }
  return $::ancestry($leaf)
}
array set parting {}
set new_length 0.0
set new_hops 0
set lengths {}
foreach chain $chains head $heads tail $tails {
  set from $head
  set previous ""
  foreach inst $chain {
    [$inst findITerm SI] connect $from
    set from [[$inst findITerm QN] getNet]
    if {$previous ne ""} {
      lassign [place_of $inst] x y
      lassign [place_of $previous] source_x source_y
      set new_length [expr {$new_length + abs($x - $source_x) + abs($y - $source_y)}]
      set leaf [[driver_of [[$inst findITerm CLK] getNet]] getInst]
      set previous_leaf [[driver_of [[$previous findITerm CLK] getNet]] getInst]
      if {$leaf ne $previous_leaf} {
        incr new_hops
        set up [ancestry $previous_leaf]
        set level 0
        while {$level < [llength $up] && [lindex $up $level] ni [ancestry $leaf]} {
          incr level
        }
        set key [expr {min($level, 6)}]
        if {![info exists parting($key)]} {
          set parting($key) 0
        }
        incr parting($key)
      }
    }
    set previous $inst
  }
  $tail connect $from
  lappend lengths [llength $chain]
}

# the repeaters that carried only the old scan connections, and their nets
set removed 0
set idle [lmap inst [idle_repeaters] { expr {[$inst getName] in $idle_before ? [continue] : $inst} }]
while {[llength $idle]} {
  foreach inst $idle {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach net [list $output $input] {
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
  set idle [lmap inst [idle_repeaters] { expr {[$inst getName] in $idle_before ? [continue] : $inst} }]
}

puts "scan restitch: $flops flops in chains of [join $lengths {, }]"
puts "scan restitch: [llength $domain_leaves(core_clk)] core_clk, [llength $domain_leaves(cfg_clk)] cfg_clk and\
  [llength $domain_leaves(fab_clk)] fab_clk leaves"
puts "scan restitch: leaf changes $old_hops before, $new_hops after; scan wire [format %.0f $old_length] um before,\
  [format %.0f $new_length] um after (flop to flop)"
puts "scan restitch: leaf changes by levels to the common branch: [lmap key [lsort [array names parting]] { list $key $parting($key) }]"
puts "scan restitch: $removed repeaters of the old chains taken out"
