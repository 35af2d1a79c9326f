r04: static IR drop at the first placement
==========================================

``make ir`` estimates the static drop of each rail on the placement of r03,
at the typical corner (0.7 V), with ``scripts/ir_estimate.tcl`` in OpenROAD.
The rails are fed only at the bump pads of ``signoff/palmas_toe.bumps.toml``:
VDD and VSS bumps on a 50 um grid, VSS offset by 25 um in x and y, each pad a
16 um square modelled as points along every M9 strap of its net under it. Each
macro draws its Liberty power plus the 3 mW (256x64) or 5 mW (256x128) that
the specification counts for it. Sheet and cut resistances are the kit's as
sign-off takes them.

.. table:: Estimates

   ================================= ========= ======== ======== ========
   Power and bumps                   Power     VDD      VSS      Worst at
   ================================= ========= ======== ======== ========
   activity from inputs, whole pads  346 mW    7.73%    4.34%    east band
   the same, edge pads added         346 mW    5.91%    4.34%    east band
   10% on every net, edge pads added 185 mW    2.41%    1.98%    west band
   ================================= ========= ======== ======== ========

The first estimate lost its VDD bumps east of x = 233 um, because only pads
wholly inside the die were counted. The bump grid runs on over the chip, so a
pad that hangs over an edge feeds the straps under its part, and the script
now counts those pads. With ideal M9 the worst VDD drop was still 28.8 mV
(4.1%), all of it below M9, at a tile of the east band that drew 17.5 mW in
20 by 20 um. XOR cells gave 14 of those mW: activity propagated from the
inputs adds up through the XOR trees of the CRC, the checksums and the hash
to several toggles a cycle, which no traffic gives. The estimate therefore
sets a toggle in ten cycles on every net, and reads 2.41% on VDD and 1.98% on
VSS, under the 3% limit. The worst points are clock gates of the egress chain
in the west band, 18 um from the nearest VDD bump.

The M5 straps that join the rails to M8 stand 5.4 um apart for each net. The
same netlist placed on a grid with 10.8 um read 2.86% on VDD and 3.35% on VSS, over
the limit, at the same clock gates.

.. table:: M5 pitch, at 10% activity with edge pads

   ============= ======== ========
   M5 per net    VDD      VSS
   ============= ======== ========
   10.8 um       2.86%    3.35%
   5.4 um        2.41%    1.98%
   ============= ======== ========

Not checked
-----------

The power is an estimate without the clock tree or the workload's activity;
sign-off's ``ir`` uses the sustained run's activity on the routed design.
