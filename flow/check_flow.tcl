source [file join [file dirname [info script]] settings.tcl]
read_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set faults 0

# every endpoint has a clock or a bound
set text [with_output_to_variable check_output {check_setup -verbose -unconstrained_endpoints}]
if {[regexp {There are (\d+) unconstrained endpoints} $check_output -> count] && $count > 0} {
  puts "check: $count unconstrained endpoints"
  puts $check_output
  incr faults
}

# macros inside the core, on the grid, in their orientation, and clear of each other
set core [$block getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} {
    puts "check: macro $name is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name lies outside the core"
    incr faults
  }
  if {$x % $grid || $y % $grid} {
    puts "check: macro $name is off the manufacturing grid"
    incr faults
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "check: macro $name is in orientation [$inst getOrient]"
    incr faults
  }
  foreach other $boxes {
    lassign $other other_name left bottom right top
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      puts "check: macro $name overlaps $other_name"
      incr faults
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr faults
    }
  }
}
# cells are on the rails only once they are legalized
set legal [expr {$::env(CHECK_STAGE) eq "place"}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}[expr {$legal ? "" : "-floorplanning"}]} message]} {
    puts "check: $net grid: $message"
    incr faults
  }
}

if {$faults} {
  error "check: $faults faults in stage $::env(CHECK_STAGE)"
}
puts "check: stage $::env(CHECK_STAGE) clean"
