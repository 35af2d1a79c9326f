source [file join [file dirname [info script]] settings.tcl]
read_stage place_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# grid of groups, and the denser points where placement left a quarter more logic than the mean
set pitch_rows 60
set dense_ratio 1.25
set search_um 8.1

set group_cells {
  nand2 NAND2x1 2
  nor2 NOR2x1 2
  inv INVx1 2
  buf BUFx4 1
  and2 AND2x2 1
  or2 OR2x2 1
  aoi22 AOI22x1 1
  oai22 OAI22x1 1
  xor2 XOR2x1 1
}

# the credit bypass: the length operand of the credit check gated bit by bit, with buffers for the gate's select
set cluster_cells {
  and2 AND2x2 20
  buf BUFx4 4
  inv INVx1 4
  or2 OR2x2 2
  nand2 NAND2x1 2
  nor2 NOR2x1 2
}
set cluster_nets {u_ctx_engine.payload_length*}

proc master {name} {
  set master [$::db findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# row segments by their lower edge, for finding a free stretch near a point
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

# the placed logic per square of the grid, to find the denser part
set core [$block getCoreArea]
set pitch [expr {$pitch_rows * $row_height}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
array set cell_area {}
array set free_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {int(([$box xMin] - [$core xMin]) / $pitch)}]
  set line [expr {int(([$box yMin] - [$core yMin]) / $pitch)}]
  set key $column,$line
  if {![info exists cell_area($key)]} {
    set cell_area($key) 0.0
  }
  set cell_area($key) [expr {$cell_area($key) + double([$master getWidth]) * [$master getHeight]}]
}
foreach segment $segments {
  lassign $segment y x0 x1
  set line [expr {int(($y - [$core yMin]) / $pitch)}]
  for {set column [expr {int(($x0 - [$core xMin]) / $pitch)}]} {$column <= int(($x1 - 1 - [$core xMin]) / $pitch)} {incr column} {
    set lo [expr {max($x0, [$core xMin] + $column * $pitch)}]
    set hi [expr {min($x1, [$core xMin] + ($column + 1) * $pitch)}]
    set key $column,$line
    if {![info exists free_area($key)]} {
      set free_area($key) 0.0
    }
    set free_area($key) [expr {$free_area($key) + double($hi - $lo) * $row_height}]
  }
}
set used 0.0
set free 0.0
foreach key [array names free_area] {
  set free [expr {$free + $free_area($key)}]
  if {[info exists cell_area($key)]} {
    set used [expr {$used + $cell_area($key)}]
  }
}
set mean_utilization [expr {$used / $free}]

# the row segment nearest a point that holds a stretch of the given width, and where in it the stretch starts
proc nearest_stretch {x y width} {
  set best ""
  set best_distance [expr {int($::search_um * $::dbu)}]
  foreach segment $::segments {
    lassign $segment row_y x0 x1 orient
    if {$x1 - $x0 < $width} {
      continue
    }
    set start [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
    set start [expr {$x0 + (($start - $x0) / $::site_width) * $::site_width}]
    set distance [expr {abs($start + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $start $row_y $orient]
    }
  }
  return $best
}

# cells of one group in rows of about the same width around a point, every input on the group's tie-low net
proc place_group {prefix cells x y {flop ""}} {
  set instances {}
  foreach {kind name count} $cells {
    for {set k 0} {$k < $count} {incr k} {
      lappend instances [list ${prefix}_${kind}_$k [master $name]]
    }
  }
  lappend instances [list ${prefix}_tiehi [master TIEHIx1]] [list ${prefix}_tielo [master TIELOx1]]
  if {$flop ne ""} {
    set instances [linsert $instances 0 [list $flop [master SDFHx1]]]
  }
  set total 0
  foreach item $instances {
    incr total [[lindex $item 1] getWidth]
  }
  set row_count [expr {max(1, int(ceil($total / double(3.0 * $::dbu))))}]
  set row_width [expr {int(ceil(double($total) / $row_count)) + 6 * $::site_width}]

  set rows {}
  set current {}
  set width 0
  foreach item $instances {
    set cell_width [[lindex $item 1] getWidth]
    if {$width + $cell_width > $row_width && [llength $current]} {
      lappend rows $current
      set current {}
      set width 0
    }
    lappend current $item
    incr width $cell_width
  }
  lappend rows $current

  set origin [expr {$y - [llength $rows] * $::row_height / 2}]
  set placed {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set width 0
    foreach item $row {
      incr width [[lindex $item 1] getWidth]
    }
    set spot [nearest_stretch $x [expr {$origin + $index * $::row_height}] $width]
    if {$spot eq ""} {
      return {}
    }
    lappend placed [list $row {*}$spot]
  }

  set low [odb::dbNet_create $::block ${prefix}_lo]
  set high [odb::dbNet_create $::block ${prefix}_hi]
  set made {}
  foreach row $placed {
    lassign $row items start row_y orient
    set at $start
    foreach item $items {
      lassign $item name master
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient $orient
      $inst setLocation $at $row_y
      $inst setPlacementStatus PLACED
      incr at [$master getWidth]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      if {[$master getName] eq "TIELOx1_ASAP7_75t_L"} {
        [$inst findITerm L] connect $low
      } elseif {[$master getName] eq "TIEHIx1_ASAP7_75t_L"} {
        [$inst findITerm H] connect $high
      }
      # the placer would stop on a fixed flop; spare flops stay free and take no clock
      if {$name ne $flop} {
        $inst setDoNotTouch 1
      }
      lappend made $inst
    }
  }
  return $made
}

# the grid, then the centres of squares denser than the mean
set points {}
for {set line 0} {$line <= $lines} {incr line} {
  for {set column 0} {$column <= $columns} {incr column} {
    # the last line of each direction lies on the core's edge, so that cells there have groups on both sides
    lappend points [list [expr {min([$core xMin] + $column * $pitch, [$core xMax])}] \
      [expr {min([$core yMin] + $line * $pitch, [$core yMax])}] grid]
  }
}
set dense 0
foreach key [array names free_area] {
  lassign [split $key ,] column line
  set area [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
  if {$free_area($key) > 0.25 * $pitch * $pitch && $area / $free_area($key) > $dense_ratio * $mean_utilization} {
    lappend points [list [expr {[$core xMin] + ($column + 0.5) * $pitch}] [expr {[$core yMin] + ($line + 0.5) * $pitch}] dense]
    incr dense
  }
}
set points [lsort -real -index 1 [lsort -real -index 0 $points]]

set groups 0
set dropped 0
set report [open $build_dir/reports/spares.txt w]
foreach point $points {
  lassign $point x y kind
  set name [format spare_g%03d $groups]
  set made [place_group $name $group_cells [expr {int($x)}] [expr {int($y)}] [format spare_flop_g%03d $groups]]
  if {![llength $made]} {
    incr dropped
    continue
  }
  puts $report "$name $kind [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]]"
  incr groups
}

# the cluster beside the update stage: the centre of the registers that hold the old and the new credit
set x_sum 0.0
set y_sum 0.0
set registers 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_ctx_engine\.(entry\[0\]|write_word)\[(\d+)\]\$} $name -> register bit] && $bit >= 12 && $bit <= 31} {
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr registers
  }
}
if {$registers != 40} {
  error "spares: $registers credit registers of the update stage, 40 expected"
}
set cluster_x [expr {int($x_sum / $registers)}]
set cluster_y [expr {int($y_sum / $registers)}]
if {![llength [place_group spare_c $cluster_cells $cluster_x $cluster_y]]} {
  error "spares: no room for the cluster near [expr {$cluster_x / double($dbu)}] [expr {$cluster_y / double($dbu)}]"
}
puts $report "spare_c cluster [format %.2f [expr {$cluster_x / double($dbu)}]] [format %.2f [expr {$cluster_y / double($dbu)}]] registers $registers"
close $report

puts "spares: $groups groups ($dense dense points, $dropped points without room), pitch [format %.2f [expr {$pitch / double($dbu)}]] um,\
  mean utilization [format %.3f $mean_utilization]; cluster at [format %.1f [expr {$cluster_x / double($dbu)}]]\
  [format %.1f [expr {$cluster_y / double($dbu)}]] um beside $registers credit registers"
if {$groups < 100} {
  error "spares: only $groups groups"
}

# the operand's nets and their drivers, which the global placement's repair left as they were
set kept 0
foreach net [$block getNets] {
  if {[string match $cluster_nets [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
        incr kept
      }
    }
  }
}
if {$kept != 16} {
  error "spares: $kept nets match $cluster_nets with a dont_touch driver, 16 expected"
}
write_stage spares
