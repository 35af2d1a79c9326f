# openroad -exit scripts/area_by_unit.tcl, with AREA_DEF, AREA_CORNER, AREA_LEAKAGE and PLATFORM_DIR set
# leakage of every placed instance at one corner, without activity or parasitics
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set corner $::env(AREA_CORNER)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

# the SRAMs have one typical view, read at every corner as the flow does
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_def $::env(AREA_DEF)

# fill, tap and decap cells are skipped, and a cell without Liberty stops the run
set table [open $::env(AREA_LEAKAGE).part w]
puts $table "instance\tcell\tleakage_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    puts "area_by_unit: no Liberty for $cell ([get_full_name $inst])"
    exit 1
  }
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $leakage] \t]
  incr count
}
close $table
file rename -force $::env(AREA_LEAKAGE).part $::env(AREA_LEAKAGE)
puts "area_by_unit: $count instances at $corner in $::env(AREA_LEAKAGE)"
