# openroad -exit scripts/ir_estimate.tcl, with IR_DEF, IR_BUMPS, IR_OUT, PLATFORM_DIR and CORE_PERIOD set
# static drop of each rail at the first placement, from vectorless power at the typical corner and the bump pads
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(IR_OUT)
file mkdir $out_dir

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_def $::env(IR_DEF)
set ::core_period $::env(CORE_PERIOD)
read_sdc [file join [file dirname [info script]] .. flow palmas_toe_func.sdc]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# every net but the clocks toggles once in ten cycles; activity propagated from the inputs instead adds up
# through the XOR trees of the CRC, checksums and hash to several toggles a cycle, which no traffic gives
set_power_activity -global -activity 0.1
report_power > $out_dir/power.txt

# the sheet and cut resistances of the kit, in ohms a square and a cut, as sign-off takes them
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# each macro draws its typical power plus what the specification counts for it
set block [ord::get_db_block]
set macro_watts {fakeram_256x64 0.003 fakeram_256x128 0.005}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + [dict get $macro_watts $master]}]
  }
}

# the bump pads become the only pins of each rail: a square of strap width at every source point
proc bump_points {net} {
  set text [read [open $::env(IR_BUMPS)]]
  if {![regexp "\n$net = \\\[(.*?)\n\\\]" $text -> body]} {
    error "ir: $::env(IR_BUMPS) has no sources for $net"
  }
  regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body
}

set supply 0.7
set dbu [$block getDbUnitsPerMicron]
set results {}
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  foreach port [$db_net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$db_net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set m9 [$tech findLayer M9]
  set count 0
  foreach {match x y} [bump_points $net] {
    set half [expr {int(0.8 * $dbu)}]
    set cx [expr {int(round($x * $dbu))}]
    set cy [expr {int(round($y * $dbu))}]
    odb::dbBox_create $pin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    incr count
  }
  $pin setPlacementStatus FIRM
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv

  # worst drop over the cells' supply pins
  set stream [open $out_dir/$net.voltage.csv]
  gets $stream
  set worst 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
  }
  close $stream
  set share [expr {100.0 * $worst / $supply}]
  puts [format "ir: %s worst drop %.2f mV (%.2f %% of %.2f V) at %s, %d source points, limit 3 %%" \
    $net [expr {1000 * $worst}] $share $supply $where $count]
  lappend results $net $share
}
set summary [open $out_dir/ir.txt w]
foreach {net share} $results {
  puts $summary [format "%s %.2f" $net $share]
}
close $summary
