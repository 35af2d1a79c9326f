Integration notes
=================

These notes are for the chip team that places ``palmas_toe`` in the SmartNIC.
There is one instance per 200GbE port. The behaviour at the ports is in the
Palmas-TOE interface manual, and the clocks, budgets, floorplan and power plan
in the Palmas-TOE specification.

Views
-----

``make gds`` builds the GDS, the routed netlist, the DEF and the extracted
parasitics from the repository. The abstract LEF, the Liberty views and the
hand-off copies of the constraints are not built yet. Until the block is
signed off, the views come from the best routed database, and the README says
so.

.. table:: Hand-off views

   ================== ======================================================
   View               Content
   ================== ======================================================
   GDS                the block with its cells, macros as references
   LEF                abstract with pins, obstructions on M1 to M7, grid pins
   Liberty            slow, typical and fast timing views of the block
   netlist            routed Verilog netlist with scan
   SPEF               extracted parasitics at each corner
   SDC                one constraint file for each mode (func, shift)
   ================== ======================================================

Clocks and resets
-----------------

core_clk and cfg_clk must come from the same PLL with rising edges aligned at
the block's pins, because paths between them are timed as synchronous. The
block balances its own insertion delays for both clocks at the registers that
cross between them. fab_clk is independent.

The three resets may be asserted in any order and at any time. Each is
released synchronously inside the block. The MAC that drives ``mac_*`` and the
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
