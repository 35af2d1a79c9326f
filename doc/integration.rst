Integration notes
=================

These notes are for the chip team that places ``palmas_toe`` in the SmartNIC.
There is one instance per 200GbE port. The behaviour at the ports is in the
Palmas-TOE interface manual, and the clocks, budgets, floorplan and power plan
in the Palmas-TOE specification.

Revisions
---------

The block is delivered in two revisions with the same RTL, macros, pins,
outline and grid. Their netlists are proved equivalent, so one set of test
patterns and one interface serve both.

.. table:: Revisions

   ======== ========== ========== ====================================================
   Revision core_clk   cfg_clk    Layout
   ======== ========== ========== ====================================================
   base     0.8695 ns  1.739 ns   the routed base, as the flow builds it
   eco      0.840 ns   1.680 ns   the base after timing ECO rounds of Vt swaps and
                                  sizing (``eco/``)
   ======== ========== ========== ====================================================

fab_clk is 1.000 ns in both. The base carries line rate for frames of 67
bytes and more, and the ECO revision for 64-byte frames.

Both revisions are release 1.0, commit 0cc7b6b: one ``make signoff
RELEASE=1`` of a fresh clone rebuilt both and passed each one's whole
sign-off at the release bars (run r24), and ``make views`` in that clone
wrote the views below. These notes describe release 1.0.

Revision 1.1 is in progress and is not released. Its RTL (freeze 1.1) hashes
each packet in its lookup slot instead of in the cycle of its header, which
takes about 9,500 cells out of the block, and its outline is 269.568 x 224.640
um instead of 273.942 x 228.420 um, with the same pins in the same order on the
same edges. At the ports it differs from 1.0 in one respect: SET_KEY's write
response can come up to four core_clk cycles later (interface manual,
Commands), still within the 32 cfg_clk cycles that settings commands are
allowed. Its views are not written yet.

Views
-----

``make views`` writes the hand-off views of each revision to its own folder,
``build/views/base`` and ``build/views/eco`` (``VIEWS_BUILD`` names another
parent folder). Each folder holds the files below, all from that revision's
final routed database.

.. table:: Hand-off views

   ======================== =======================================================
   File                     Content
   ======================== =======================================================
   ``palmas_toe.gds``       the block with its cells, SRAMs as empty references
   ``palmas_toe.lef``       abstract with signal pins on M4 and M5, grid pins on M9
                            and obstructions on every layer in use
   ``palmas_toe.v``         routed Verilog netlist with scan
   ``palmas_toe.spef``      the flow's extracted parasitics, for every corner
   ``palmas_toe_SS.lib``    timing view at SS (0.63 V, 100 C)
   ``palmas_toe_TT.lib``    timing view at TT (0.70 V, 25 C)
   ``palmas_toe_FF.lib``    timing view at FF (0.77 V, 0 C)
   ``palmas_toe_func.sdc``  constraints of the functional mode at the revision's
                            period
   ``palmas_toe_shift.sdc`` constraints of scan shift (5.0 ns on every clock)
   ======================== =======================================================

The ASAP7 kit has one set of extraction rules, so one extraction serves every
corner. Each timing view is written in a layout session of its own, with only
that corner's libraries loaded, so that no other corner's delays reach it. The
clock-to-output of ``dsc_tvalid`` at its smallest load reads 505 ps in the SS
view and 292 ps in the FF view of both revisions, so the fast view carries
the fast delays. The views are of the functional mode, with ``scan_en`` and ``test_mode`` held at
0. Their constraints are the functional mode's at the revision's period,
without ``set_driving_cell``, because the chip times the drivers of the
block's inputs, clocks included, in its own netlist. The setup and hold checks
at the inputs include the block's on-chip variation derates, and the
clock-to-output arcs do not, so the chip's derate applies to those.

The SRAMs have a typical view only (218 ps clock to output, 50 ps setup and
hold), and the slow and fast views of the block rest on it as well. Arcs that
pass through an SRAM are estimates, and so are power and drop, which count the
macros at the power the specification assigns them.

The two constraint files are the committed constraints of each mode, read on
the final database at the revision's period and written back flat. The port
budgets count from the clock arrival at the block's registers, and the files
name the register clock pin that stands for it, so they need no other file.

Boundary timing
---------------

Budgets are the time left outside the block, counted from the mean clock
arrival at the block's registers. Every input may change at that arrival
(minimum delay 0), so the outside logic needs no hold margin of its own.

.. table:: Port budgets in the functional mode

   ============================== ======== ================ ================ ==============
   Ports                          Clock    Base (outside)   ECO (outside)    Load, driver
   ============================== ======== ================ ================ ==============
   ``mac_*`` in, ``mac_tready``   core_clk 35%, 304.3 ps    35%, 294.0 ps    5 fF, BUFx4
   ``pay_*``, ``dsc_*``           core_clk 50%, 434.8 ps    50%, 420.0 ps    10 fF, BUFx4
   ``axil_*``                     cfg_clk  45%, 782.6 ps    45%, 756.0 ps    5 fF, BUFx4
   ``fbus_in``, ``fbus_out``      fab_clk  500 ps           500 ps           10 fF, BUFx4
   ``scan_in``, ``scan_out``      own      200 ps           200 ps           10 fF, BUFx4
   ============================== ======== ================ ================ ==============

Each reset port reaches only its synchronizer, within 800 ps in the
functional mode, and has no hold relation to any clock. In scan shift every
input and output has 1.0 ns outside the block at 5.0 ns.

The block meets these budgets within its own sign-off slack: setup +29.2 ps at
SS in the base (r22, r24) and +20.7 ps in the ECO revision (r23, r24), hold
+3.2 ps and +3.1 ps at FF, every port path included.

Clocks and resets
-----------------

core_clk and cfg_clk must come from the same PLL with rising edges aligned at
the block's pins, because paths between them are timed as synchronous. The
block balances its own insertion delays for both clocks at the registers that
cross between them, at FF. fab_clk is independent.

The chip balances its clock tree to the block's insertion delay, the mean
clock arrival at the block's registers, which the port budgets count from.

.. table:: Mean clock arrival at the registers (r22, base)

   ========= ========= ========= =========
   Clock     SS        TT        FF
   ========= ========= ========= =========
   core_clk  342 ps    256 ps    208 ps
   cfg_clk   356 ps    261 ps    206 ps
   fab_clk   192 ps    147 ps    121 ps
   ========= ========= ========= =========

The ECO revision changes no cell of the clock trees and resizes 17 registers,
so its arrivals stay within a few ps of these.

The three resets may be asserted in any order and at any time. Two flops of
each domain's clock sample its reset, so the clock must run while the reset is
low, and a pulse must last at least three cycles of that clock. Assertion and
release both take effect at the third rising edge after the pin changes. The
MAC that drives ``mac_*`` and the DMA that takes ``pay_*`` and ``dsc_*`` must
be reset with ``core_rst_n``, because a core reset cuts frames and deliveries
in progress. The AXI4-Lite master is expected to be reset with ``cfg_rst_n``.

Power and drop
--------------

The sustained workload of back-to-back 64-byte frames draws 158.8 mW at TT in
the base (r22), 132.6 mW of it the 20 macros at the power the specification
counts for them, and 161.9 mW in the ECO revision (r24). The static drop at
that power is 0.99% of VDD in the base and 1.03% in the ECO revision, fed
from the bump pads on M9, against 3% a rail for the block alone. The chip's
own drop to the bumps comes on top. Both figures are estimates, since they
rest on the macros' assigned power and typical-only view.

Placement
---------

The outline is a rectangle 1.2 wide to 1 high, a die of 273.942 x 228.420 um.
The MAC stream is on the west edge, the host streams on the east edge,
AXI4-Lite, clocks, resets and test pins on the north edge, ``fbus_in`` on the
north edge and ``fbus_out`` on the south edge. Each ``fbus_out[i]`` sits at
the same x as ``fbus_in[i]``, so the transmit slice's read-data bus can run
straight through the block. Signals use M1 to M7. The block's grid is on M8
and M9, and the chip's bumps feed it from a 50 um grid (VDD and VSS 25 um
apart).

Test
----

Scan has 16 chains of 20,510 flops, all full scan with ASAP7's SDFH flop.

.. table:: Scan chains

   ========== =============== =========== ===========================
   Chains     Clock           Flops each  Pins
   ========== =============== =========== ===========================
   0 to 13    core_clk        1,375-1,408 ``scan_in[0..13]``,
                                          ``scan_out[0..13]``
   14         cfg_clk         717         ``scan_in[14]``, ``scan_out[14]``
   15         fab_clk         288         ``scan_in[15]``, ``scan_out[15]``
   ========== =============== =========== ===========================

Shift runs at 200 MHz with scan_en and test_mode at 1. test_mode also bypasses
the reset synchronizers so that the resets are controlled from the pins, and
opens every clock gate. The scan flop has only an inverted output, so data
inverts at every flop of a chain, and a chain's length gives its polarity. The
reset synchronizers' six flops are the only registers outside the chains. The
scan pins lie together on the north edge, and some chains end up to 340 um
from them. Shift mode still has over 3.6 ns of setup slack at SS and over
60 ps of hold at FF on those paths.

Known weaknesses
----------------

- A carry chain of about 30 gates in the header extractor limits both
  revisions' setup. It closes in timing, with little to spare, and it is the
  first path to watch if the block is placed again.
- Ports carry most of the remaining hold buffers (768 on 294 input pins),
  because inputs may change at the clock's mean arrival while the port
  registers are clocked up to 30 ps after it.
- Timing through the SRAMs, power and drop rest on the SRAMs' typical-only
  view.
- The size is about twice the first estimate: about 104,000 cells as placed
  with four reassembly contexts (the specification's Sizing section).
