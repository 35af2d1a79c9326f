# every flop with a scan twin becomes that scan flop, under its own name, with its enable on scan_en; the
# stitch after global placement joins the scan inputs
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    continue
  }

  # the reset synchronizers stay out of the chains: test_mode deselects their outputs, and a chain
  # through a first stage would give it a second input
  if {[string match {u_*_reset.stage*} [$inst getName]]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan swap: $master of [$inst getName] has no scan twin"
  }

  # the masters differ in pins, so the flop is made anew and the old one removed
  set name [$inst getName]
  $inst rename "${name}__swapped"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops"
