# a bad input for the port register check: one port register of each clock hangs six buffers below its leaf,
# not legalized, since only their delay counts
source [file join [file dirname [info script]] settings.tcl]
read_stage final

foreach port {pay_tdata[0] axil_rdata[0] fbus_out[0]} {
  set register ""
  foreach pin [get_fanin -to [get_ports $port] -startpoints_only -flat] {
    if {[$pin instance] ne "NULL" && [get_pins -quiet [get_name [$pin instance]]/CLK] ne ""} {
      set register [get_name [$pin instance]]
    }
  }
  if {$register eq ""} {
    error "port register fault: no register drives $port"
  }
  for {set step 0} {$step < 6} {incr step} {
    set name port_fault_[regsub -all {\W} $port _]_$step
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $register/CLK] -buffer_name $name -net_name $name
  }
}

# and the core's first reset stage hangs sixteen below its buffer, so that it samples after the AXI4-Lite
# slave's first stages
for {set step 0} {$step < 16} {incr step} {
  set name port_fault_core_reset_$step
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins u_core_reset.stage1_n*/CLK] -buffer_name $name -net_name $name
}

set fault_dir $::env(FAULT_BUILD)
file mkdir $fault_dir/final
write_db $fault_dir/final/palmas_toe.odb
file copy -force $build_dir/final/palmas_toe.spef $fault_dir/final/palmas_toe.spef
