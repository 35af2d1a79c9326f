Integration notes
=================

These notes are for the chip team that places ``palmas_toe`` in the SmartNIC.
There is one instance per 200GbE port. The behaviour at the ports is in the
Palmas-TOE interface manual, and the clocks, budgets, floorplan and power plan
in the Palmas-TOE specification.

Views
-----

``make views`` writes the hand-off views of the routed block to
``build/views`` (``VIEWS_BUILD`` names another folder), beside copies of the
GDS, the routed netlist and the parasitics that ``make gds`` leaves in
``build/flow/final``. Every view comes from the final database. Until the block
is signed off, that is the best routed database, and the README says so.

.. table:: Hand-off views

   ======================== =======================================================
   File                     Content
   ======================== =======================================================
   ``palmas_toe.gds``       the block with its cells, SRAMs as empty references
   ``palmas_toe.lef``       abstract with signal pins on M4 and M5, grid pins on M9
                            and obstructions on every layer in use
   ``palmas_toe.v``         routed Verilog netlist with scan
   ``palmas_toe.spef``      extracted parasitics, for every corner
   ``palmas_toe_SS.lib``    timing view at SS (0.63 V, 100 C)
   ``palmas_toe_TT.lib``    timing view at TT (0.70 V, 25 C)
   ``palmas_toe_FF.lib``    timing view at FF (0.77 V, 0 C)
   ``palmas_toe_func.sdc``  constraints of the functional mode
   ``palmas_toe_shift.sdc`` constraints of scan shift
   ======================== =======================================================

The ASAP7 kit has one set of extraction rules, so the final stage's extraction
serves every corner. The timing views are timed with it.

Each timing view is written in a layout session of its own, with only that
corner's libraries loaded, so that no other corner's delays reach it. The
views are of the functional mode, so ``scan_en`` and ``test_mode`` are held at
0 and have no arcs. Their constraints are the functional mode's without
``set_driving_cell``, because the chip times the drivers of the block's
inputs, clocks included, in its own netlist. The setup and hold checks at the
inputs include the block's on-chip variation derates, and the clock-to-output
arcs do not, so the chip's derate applies to those.

The SRAMs have a typical view only, which the slow and fast views of the block
rest on as well. Arcs of those views that pass through an SRAM are estimates.

The two constraint files are the committed constraints of each mode, as the
block is signed off, read on the final database and written back flat. The
port budgets count from the clock arrival at the block's registers, and the
files name the register clock pin that stands for it, so they need no other
file.

Clocks and resets
-----------------

core_clk and cfg_clk must come from the same PLL with rising edges aligned at
the block's pins, because paths between them are timed as synchronous. The
block balances its own insertion delays for both clocks at the registers that
cross between them. fab_clk is independent.

The three resets may be asserted in any order and at any time. Two flops of
each domain's clock sample its reset, so the clock must run while the reset is
low, and a pulse must last at least three cycles of that clock. Assertion and
release both take effect at the third rising edge after the pin changes. The MAC that drives ``mac_*`` and the
DMA that takes ``pay_*`` and ``dsc_*`` must be reset with ``core_rst_n``,
because a core reset cuts frames and deliveries in progress. The AXI4-Lite
master is expected to be reset with ``cfg_rst_n``.

Placement
---------

The outline is a rectangle 1.2 wide to 1 high. The MAC stream is on the west
edge, the host streams on the east edge, AXI4-Lite, clocks, resets and test
pins on the north edge, ``fbus_in`` on the north edge and ``fbus_out`` on the
south edge. Each ``fbus_out[i]`` sits at the same x as ``fbus_in[i]``, so the
transmit slice's read-data bus can run straight through the block. Signals
use M1 to M7. The block's grid is on M8 and M9, and the chip's bumps feed it
from a 50 um grid (VDD and VSS 25 um apart).

Test
----

Scan has 16 chains (14 on core_clk, one on cfg_clk, one on fab_clk). Shift runs
at 200 MHz with scan_en and test_mode at 1. ASAP7's scan flop has only an
inverted output, so data inverts at every flop of a chain, and a chain's
length gives its polarity. test_mode bypasses the reset
synchronizers so that the resets are controlled from the pins.
