# inputs of every layout stage, from the make variables

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(FLOW_BUILD)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count $::env(FLOW_THREADS)

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

# slow corner only until the clock tree, slow and fast from it on; the SRAMs have one typical view for both
if {![info exists flow_corners]} {
  set flow_corners {SS}
}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}
foreach corner $flow_corners {
  set scene [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty {*}$scene $lib_dir/fakeram_256x64.lib
  read_liberty {*}$scene $lib_dir/fakeram_256x128.lib
}

# options of the hold repair that only some tools have, set by the hooks
set hold_repair_options {}

# stages that start from a built clock tree
set tree_stages {cts global_route detail_route final}

proc read_stage {name} {
  if {$name eq "synth"} {
    read_verilog $::env(FLOW_NETLIST)
    link_design palmas_toe
  } else {
    read_db $::build_dir/$name/palmas_toe.odb
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
  # the layout times the functional mode with the test controls free, so that shift paths are repaired too
  set ::test_ports_free 1
  set ::core_period $::env(CORE_PERIOD)
  set ::clock_tree_built [expr {$name in $::tree_stages}]
  read_sdc $::flow_dir/palmas_toe_func.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
}

# hold at the SRAM inputs is repaired 6 ps further past met than elsewhere: sign-off's extraction read up to
# 9.8 ps less hold slack than the flow's there (r39), against the flow's margin of 8 ps
proc sram_hold_allowance {} {
  set_clock_uncertainty -hold 14 [get_pins *u_macro/clk]
}

proc write_stage {name} {
  global_connect
  file mkdir $::build_dir/$name
  write_db $::build_dir/$name/palmas_toe.odb
  write_def $::build_dir/$name/palmas_toe.def
  write_verilog $::build_dir/$name/palmas_toe.v
}
