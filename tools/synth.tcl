# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir

# slow corner; the first library sets the units (ps, fF), the macros' come last
foreach vt {LVT RVT SLVT} {
  set tag [string map {VT {}} $vt]
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram_256x128.lef

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to a QN flop that the scan swap can replace
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top palmas_toe {*}$rtl_files

# a count by unit keeps the units apart; the flow's netlist is flat
if {[info exists ::env(SYNTH_UNITS)]} {
  set_keep_hierarchy {*}$::env(SYNTH_UNITS)
}

# the reset synchronizers' outputs stay nets of their own: merged into the logic they feed, the raw reset
# reached the registers past the synchronizer whenever test_mode was 0
set_dont_touch {core_rst_sync_n cfg_rst_sync_n fab_rst_sync_n}

# the credit check's length operand stays a net of its own, so that a change in metal alone can gate its loads in
# the compare and subtract from spare cells
set_dont_touch {u_ctx_engine.payload_length*}

# the test controls stay free, as in the layout
set test_ports_free 1
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
write_netlist $out_dir/palmas_toe.v
