# functional mode, times in ps and loads in fF

if {![info exists ::core_period]} {
  set ::core_period 869.5
}
set core_period $::core_period
set cfg_period [expr {2 * $core_period}]
set fab_period 1000.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]

# test controls are static in functional mode; the flow leaves them free so that the shift paths get hold repair
if {![info exists ::test_ports_free] || !$::test_ports_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] palmas_toe_common.sdc]

# loads go in before any port delay, which reads the clock arrival
set_load 5 [get_ports {mac_tready axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
                       axil_rresp[*] axil_rvalid}]
set_load 10 [get_ports {pay_tdata[*] pay_tkeep[*] pay_tlast pay_tvalid dsc_tdata[*] dsc_tvalid fbus_out[*] scan_out[*]}]
source /opt/signoff/sdc.tcl

# MAC receive stream, abutting on the west edge
set core_outside [at_mean_arrival core_clk]
set mac_inputs [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid}]
set_input_delay {*}$core_outside -max [expr {0.35 * $core_period}] $mac_inputs
set_input_delay {*}$core_outside -min 0 $mac_inputs
set_output_delay {*}$core_outside -max [expr {0.35 * $core_period}] [get_ports mac_tready]
set_output_delay {*}$core_outside -min 0 [get_ports mac_tready]

# payload and descriptor streams to host DMA on the east edge
set host_outputs [get_ports {pay_tdata[*] pay_tkeep[*] pay_tlast pay_tvalid dsc_tdata[*] dsc_tvalid}]
set host_inputs [get_ports {pay_tready dsc_tready}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# AXI4-Lite registers on cfg_clk, north edge
set cfg_outside [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
                            axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
                             axil_rresp[*] axil_rvalid}]
set_input_delay {*}$cfg_outside -max [expr {0.45 * $cfg_period}] $axil_inputs
set_input_delay {*}$cfg_outside -min 0 $axil_inputs
set_output_delay {*}$cfg_outside -max [expr {0.45 * $cfg_period}] $axil_outputs
set_output_delay {*}$cfg_outside -min 0 $axil_outputs

# host read-data pass-through on fab_clk, fbus_in north and fbus_out south
set fab_outside [at_mean_arrival fab_clk]
set_input_delay {*}$fab_outside -max 500 [get_ports {fbus_in[*]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {fbus_in[*]}]
set_output_delay {*}$fab_outside -max 500 [get_ports {fbus_out[*]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {fbus_out[*]}]

# scan ports on the clock of their chain; the tester uses them in shift mode only, and this budget keeps them timed
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
foreach {outside inputs outputs} [list $core_outside $core_scan_in $core_scan_out \
                                       $cfg_outside [get_ports {scan_in[14]}] [get_ports {scan_out[14]}] \
                                       $fab_outside [get_ports {scan_in[15]}] [get_ports {scan_out[15]}]] {
  set_input_delay {*}$outside -max 200 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 200 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# resets
set resets [get_ports {core_rst_n cfg_rst_n fab_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]
if {![info exists ::test_ports_free] || !$::test_ports_free} {
  # a reset port is asynchronous to every clock, so it keeps no hold relation to any of them
  set_false_path -hold -from $resets
  # in functional mode a reset reaches only its synchronizer, which gets the longest bound allowed
  set_max_delay -ignore_clock_latency 800 -from $resets
} else {
  set_input_delay {*}$core_outside 0 [get_ports {scan_en test_mode}]
  # the test controls and resets move only under the tester's 5 ns clocks, so they get bounds of their own
  set_max_delay 4000 -from [get_ports {scan_en test_mode core_rst_n cfg_rst_n fab_rst_n}]
  # a hold bound too, which the layout repairs like any other
  set_min_delay 0 -from [get_ports {scan_en test_mode core_rst_n cfg_rst_n fab_rst_n}]
  # shift mode times cfg_rst_n against core_clk too, because there it reaches core registers, and cfg_clk's
  # registers come later than core_clk's mean, so the layout repairs its hold against both
  set_input_delay {*}$core_outside 0 -add_delay [get_ports cfg_rst_n]
}
