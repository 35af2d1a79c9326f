# scan shift mode from the tester at 200 MHz, times in ps and loads in fF

set shift_period 5000.0

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]

# shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] palmas_toe_common.sdc]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl

# core_clk: MAC, host streams, chains 0 to 13, and the core and cfg resets, which reach core registers
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_tuser mac_tvalid pay_tready dsc_tready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                            scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                            core_rst_n cfg_rst_n}]
set core_outputs [get_ports {mac_tready pay_tdata[*] pay_tkeep[*] pay_tlast pay_tvalid dsc_tdata[*] dsc_tvalid
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_outside -max 1000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 1000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# cfg_clk: AXI4-Lite and chain 14
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
                           axil_araddr[*] axil_arvalid axil_rready scan_in[14]}]
set cfg_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
                            axil_rresp[*] axil_rvalid scan_out[14]}]
set_input_delay {*}$cfg_outside -max 1000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 1000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
set_input_delay {*}$cfg_outside -max 1000 -add_delay [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports cfg_rst_n]

# fab_clk: pass-through and chain 15
set fab_outside [at_mean_arrival fab_clk]
set fab_inputs [get_ports {fbus_in[*] scan_in[15]}]
set fab_outputs [get_ports {fbus_out[*] scan_out[15]}]
set_input_delay {*}$fab_outside -max 1000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 1000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs
set_input_delay {*}$fab_outside -max 1000 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]
