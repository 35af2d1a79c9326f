source [file join [file dirname [info script]] settings.tcl]
read_stage synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros, and the netlist's area against the outline
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}

# outline fixed at RTL freeze: 50% of the freeze's area, die 1.2 wide to 1 high (scripts/outline.py)
set margin 2.16
set row_height 0.27
set site_width 0.054
set sites 4912
set rows 816
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: cell area [format %.1f $cell_area] um2, core [format %.3f $core_width] x [format %.3f $core_height],\
  die [format %.3f $die_width] x [format %.3f $die_height], utilization [format %.3f [expr {$cell_area / ($core_width * $core_height)}]]"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# macro columns: each pair faces a channel, the left column mirrored so that its pins face right
set macro_width 16.72
set channel 15.12
set column_height 168.0
set field_width [expr {6 * $macro_width + 3 * $channel}]
set west_band [expr {floor(($core_width - $field_width) / 2.0 / $site_width) * $site_width}]
set field_left [expr {$margin + $west_band}]
set core_top [expr {$margin + $core_height}]
set columns {}
foreach pair {0 1 2} {
  set left [expr {$field_left + $pair * (2 * $macro_width + $channel)}]
  lappend columns [list $left MY] [list [expr {$left + $macro_width + $channel}] R0]
}

# column index and depth from the top, in slots of 42 um, by master and name
proc macro_slot {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {u_reasm\W+g_bank\D*(\d+)\D+g_word\D*(\d+)\D+u_buffer} $name -> bank word] && $master eq "fakeram_256x64"} {
    return [list $bank $word]
  }
  if {[regexp {u_flow_lookup\W+g_way\D*(\d+)\D.*u_key_addr} $name -> way] && $master eq "fakeram_256x128"} {
    return [list [expr {2 + $way}] 0]
  }
  if {[regexp {u_flow_lookup\W+g_way\D*(\d+)\D.*u_key_word} $name -> way] && $master eq "fakeram_256x64"} {
    return [list [expr {2 + $way}] 2]
  }
  if {[regexp {u_ctx_engine\W+g_bank\D*(\d+)\D.*u_context} $name -> way] && $master eq "fakeram_256x64"} {
    return [list [expr {2 + $way}] 3]
  }
  error "floorplan: no slot for macro $name ($master)"
}

# macro pins lie on the M4 track grid when the origin is a multiple of 0.048; a gap of five M4 tracks between
# stacked macros keeps the wire into a bottom pin (rd_out[0] is 0.048 um above the edge) clear of the macro below
set track_y 0.048
set slot_pitch 42.24
foreach inst $macros {
  lassign [macro_slot $inst] column depth
  lassign [lindex $columns $column] x orientation
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_top - $slot_pitch * $depth - $height}]
  set y [expr {floor($y / $track_y + 1e-6) * $track_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}
if {[llength $macros] != 20} {
  error "floorplan: [llength $macros] macros, 20 expected"
}

# rows stop short of the macros, and a blockage keeps the placer out of the same margin
set halo_x 1.08
set halo_y 0.54
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - int($halo_x * $dbu)}] [expr {[$box yMin] - int($halo_y * $dbu)}] \
    [expr {[$box xMax] + int($halo_x * $dbu)}] [expr {[$box yMax] + int($halo_y * $dbu)}]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins
proc port_bits {bases} {
  set order {}
  foreach base $bases {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      error "floorplan: no port $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend order [lindex $bit 1]
    }
  }
  return $order
}

# spreads pins evenly between lo and hi along one edge, each on a track of its layer
proc place_edge {side names lo hi} {
  set pitch 0.048
  set offset 0.012
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  set count [llength $names]
  set step [expr {max(1, int(($hi - $lo) / $count / $pitch)) * $pitch}]
  set start [expr {$lo + (($hi - $lo) - ($count - 1) * $step) / 2.0}]
  set start [expr {round(($start - $offset) / $pitch) * $pitch + $offset}]
  set at {}
  foreach name $names {
    switch $side {
      west { place_pin -pin_name $name -layer $layer -location [list 0.096 $start] -pin_size {0.192 0.024} }
      east { place_pin -pin_name $name -layer $layer -location [list [expr {$::die_width - 0.096}] $start] -pin_size {0.192 0.024} }
      north { place_pin -pin_name $name -layer $layer -location [list $start [expr {$::die_height - 0.096}]] -pin_size {0.024 0.192} }
      south { place_pin -pin_name $name -layer $layer -location [list $start 0.096] -pin_size {0.024 0.192} }
    }
    lappend at $start
    set start [expr {$start + $step}]
  }
  return $at
}

set edge_lo [expr {$margin + 2.0}]
set west_names [port_bits {mac_tdata mac_tkeep mac_tlast mac_tuser mac_tvalid mac_tready}]
place_edge west [lreverse $west_names] $edge_lo [expr {$die_height - $edge_lo}]
set east_names [port_bits {dsc_tdata dsc_tvalid dsc_tready pay_tdata pay_tkeep pay_tlast pay_tvalid pay_tready}]
place_edge east [lreverse $east_names] $edge_lo [expr {$die_height - $edge_lo}]

# the pass-through bus runs straight down over the macro field, split around the clocks and resets at the middle
set fbus_in [port_bits fbus_in]
set fbus_out [port_bits fbus_out]
set fbus_pitch 0.432
set clock_gap 8.0
set middle [expr {$die_width / 2.0}]
set half [expr {[llength $fbus_in] / 2}]
set fbus_west_lo [expr {$middle - $clock_gap / 2.0 - $half * $fbus_pitch}]
set fbus_east_hi [expr {$middle + $clock_gap / 2.0 + $half * $fbus_pitch}]
set fbus_x [concat \
  [place_edge north [lrange $fbus_in 0 [expr {$half - 1}]] $fbus_west_lo [expr {$middle - $clock_gap / 2.0}]] \
  [place_edge north [lrange $fbus_in $half end] [expr {$middle + $clock_gap / 2.0}] $fbus_east_hi]]
foreach name $fbus_out x $fbus_x {
  place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192}
}
place_edge north {cfg_rst_n cfg_clk core_clk core_rst_n fab_clk fab_rst_n} \
  [expr {$middle - $clock_gap / 2.0 + 1.0}] [expr {$middle + $clock_gap / 2.0 - 1.0}]
set axil_names [port_bits {axil_awaddr axil_awvalid axil_awready axil_wdata axil_wstrb axil_wvalid axil_wready
                            axil_bresp axil_bvalid axil_bready axil_araddr axil_arvalid axil_arready axil_rdata
                            axil_rresp axil_rvalid axil_rready}]
place_edge north $axil_names $edge_lo [expr {$fbus_west_lo - 2.0}]
set test_names [port_bits {scan_en test_mode scan_in scan_out}]
place_edge north $test_names [expr {$fbus_east_hi + 2.0}] [expr {$die_width - $edge_lo}]

source $flow_dir/scan_swap.tcl
source $flow_dir/reset_mux.tcl
write_stage floorplan
