set flow_corners {FF}
source [file join [file dirname [info script]] settings.tcl]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "final"}]
read_stage $stage
read_spef $build_dir/$stage/palmas_toe.spef
file mkdir $build_dir/reports

# hold buffer delay on the worst hold path from a port: the minimum input delay that would leave that path met
# without its hold buffers is that delay less the path's slack
proc port_hold_need {port} {
  with_output_to_variable text {report_checks -from $port -path_delay min -format full -digits 3}
  set delay 0.0
  set slack ""
  set buffers 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(hold[0-9]+)/Y} $line -> cell_delay name]} {
      set delay [expr {$delay + $cell_delay}]
      incr buffers
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      break
    }
  }
  if {$slack eq ""} {
    return {}
  }
  list $buffers $delay $slack
}

# each interface's inputs as the functional constraints group them
set interfaces {
  "MAC stream"        {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid}
  "host ready"        {pay_tready dsc_tready}
  "AXI4-Lite"         {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}
  "fbus_in"           {fbus_in[*]}
  "scan and test"     {scan_in[*] scan_en test_mode}
}

set report [open $build_dir/reports/hold_ports.txt w]
puts $report "hold from the input ports at FF on the $stage database"
puts $report [format "%-14s %6s %8s %10s %12s" interface pins buffers "slack ps" "minimum ps"]
set total 0
foreach {name patterns} $interfaces {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "hold ports: $name matches no port"
  }
  set buffers 0
  set worst 1e9
  set need 0.0
  set unread {}
  foreach port $ports {
    set need_of_port [port_hold_need [get_full_name $port]]
    if {![llength $need_of_port]} {
      lappend unread [get_full_name $port]
      continue
    }
    lassign $need_of_port path_buffers delay slack
    incr buffers $path_buffers
    set worst [expr {min($worst, $slack)}]
    set need [expr {max($need, $delay - $slack)}]
  }
  if {[llength $unread] == [llength $ports]} {
    error "hold ports: no hold path from $name"
  }
  incr total $buffers
  puts $report [format "%-14s %6d %8d %10.1f %12.1f   %s" $name [llength $ports] $buffers $worst $need \
    [expr {[llength $unread] ? "no register behind: [join $unread]" : ""}]]
}
puts $report "hold buffers on the worst hold path of each input: $total"
puts $report "slack: worst hold slack from the interface's inputs, closed against a minimum input delay of 0 at the clock's"
puts $report "mean arrival; minimum: the guaranteed minimum input delay that would leave every input's worst hold path"
puts $report "met without its hold buffers"
close $report
puts [read [open $build_dir/reports/hold_ports.txt]]
