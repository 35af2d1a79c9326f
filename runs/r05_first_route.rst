r05: first clock tree and route
===============================

The placement of r03 went through the new clock tree, global route and
detailed route stages. It did not reach a database: detailed routing left 21
violations, and fill stopped on the first row of LVT cells.

Clock tree
----------

The tree builder ran with the SRAM clock pins taken off the net, BUFx4f to
BUFx12f cells under a BUFx16f root, clusters of up to 24 sinks within 40 um,
a skew limit of 30 ps and clock wires estimated on M5.

.. table:: Trees at the slow corner, as built

   ======== ====== ======= ================ ========= ==========
   Clock    Sinks  Buffers Latency (ps)     Skew (ps) Wire (um)
   ======== ====== ======= ================ ========= ==========
   core_clk 20,515 2,324   319.6 to 333.6   14.1      66,252
   cfg_clk  719    57      178.7 to 183.4   4.7       1,873
   fab_clk  290    48      192.8 to 197.6   4.9       1,628
   ======== ====== ======= ================ ========= ==========

Each SRAM then got a BUFx12f of its own on the net that feeds the nearest
ungated register leaf. The first try placed that buffer at the pin and left
the SRAMs 25 to 40 ps after the registers' mean, because the buffer of a
mirrored column landed inside the macro and was moved away. Placed beside the
pin on the channel side, the SRAMs arrive 4 to 30 ps after the mean at the
slow corner. The cfg_clk tree was 145 ps earlier than core_clk's, and nine
BUFx4f cells at its root closed the gap to 2.9 ps.

After the tree, with the port budgets following it, setup repair took the
worst slack from -80.7 ps to -8.9 ps (TNS -13.6 ps, all on ``pay_tready`` to a
clock gate enable), and hold repair at a margin of 10 ps added 6,459 buffers
for 5,210 ends. The inputs' hold needs about 40 ps at every port: the budget's
-min 0 counts from the reference register's early arrival, against a capture
register's late one, and the 5% derates on 320 ps of tree make up most of it.

Global route
------------

The first global route had no overflowing edge. Its parasitics put setup at
-210.9 ps, against -8.9 ps on placement estimates. The repair there reached
-138.2 ps (TNS -10,481 ps) and added another 4,144 hold buffers, most of them
on scan shift paths (``u_flow_cmd.hash_key[301]/SI`` at -64 ps), whose clock
skew had moved once the clock nets had routes. Setup repair at the clock tree
stage had met those ends, so the hold buffers of the first repair were spent
on skew that the routes then changed.

Detailed route
--------------

The router converged from 38,205 violations to 21 in four rounds (2 min 26 s,
3.9 GB) and stopped there.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_022677_ inst:u_reasm.g_bank\[0\].g_word\[3\].u_buffer.u_macro
       bbox = (83.1160, 104.0160) - (83.1400, 104.0640) on Layer M4
   [ERROR DPL-0050] No fillers found for LVTN.

The router ended with 21 violations left after four rounds (its log line is
in the tools' log excerpts).

Every violation lay where two macros of a column meet: the wire into the upper
macro's ``rd_out[0]``, 0.048 um above its bottom edge, stood too close to the
macro below, which the floorplan had stacked at exactly its 42 um height.

Fixes
-----

- Stacked macros now stand 42.24 um apart, which leaves five M4 tracks between
  them, and the columns grow by 0.48 to 0.72 um into the south band.
- Fill takes the filler cells of all three Vt, since each row's implant needs
  its own.
- Hold repair at the clock tree stage aims at 0 ps; the 8 ps margin is kept for
  the global route stage, whose clock parasitics come from routes.
