# synthesis builds each reset synchronizer's test bypass as (~t | r) & (t | s) & (r | s), on the reset or on its
# inverse, whose third term keeps an arc from the raw reset r through the mux with test_mode held at 0; the same
# mux as AO22 (t & r | ~t & s) loses it, so the raw reset reaches only the synchronizer flops in functional mode
set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set rebuilt 0
foreach name {core_rst_sync_n cfg_rst_sync_n fab_rst_sync_n} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reset mux: no net $name"
  }

  # the mux may drive the synchronized reset or its inverse through a chain of inverters and buffers
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if {$driver ne "" && [string match AO22x* [[$driver getMaster] getName]]} {
    continue
  }

  # (s | t) & ~(r & t) takes the raw reset only through a NAND with test_mode, which test_mode at 0 holds at 1,
  # so it keeps no arc in functional mode either
  if {$driver ne "" && [string match OA21x* [[$driver getMaster] getName]]} {
    set gate [net_driver [[$driver findITerm B] getNet]]
    set test [[$driver findITerm A2] getNet]
    if {$gate eq "" || ![string match NAND2x* [[$gate getMaster] getName]] || [$test getName] ne "test_mode"
        || ([[$gate findITerm A] getNet] ne $test && [[$gate findITerm B] getNet] ne $test)} {
      error "reset mux: [$driver getName] on $name is not the bypass mux"
    }
    continue
  }
  if {$driver eq "" || ![string match OA222x* [[$driver getMaster] getName]]} {
    error "reset mux: the bypass of $name is neither AO22, OA21 with a NAND2 nor OA222"
  }

  set pins {}
  foreach pin {A1 A2 B1 B2 C1 C2} {
    dict set pins $pin [[$driver findITerm $pin] getNet]
  }
  set inverter [net_driver [dict get $pins A1]]
  if {[dict get $pins A2] ne [dict get $pins C1] || [dict get $pins B2] ne [dict get $pins C2] || $inverter eq ""
      || ![string match INV* [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne [dict get $pins B1]} {
    error "reset mux: [$driver getName] on $name is not the bypass mux"
  }

  set output [[$driver findITerm Y] getNet]
  set vt [lindex [split [[$driver getMaster] getName] _] end]
  set mux [odb::dbInst_create $block [$db findMaster AO22x2_ASAP7_75t_$vt] "[$driver getName]_bypass"]
  [$mux findITerm A1] connect [dict get $pins B1]
  [$mux findITerm A2] connect [dict get $pins A2]
  [$mux findITerm B1] connect [dict get $pins A1]
  [$mux findITerm B2] connect [dict get $pins B2]
  odb::dbInst_destroy $driver
  [$mux findITerm Y] connect $output
  incr rebuilt
}
puts "reset mux: $rebuilt bypass muxes rebuilt"
