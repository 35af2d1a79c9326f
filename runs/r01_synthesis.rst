r01: first synthesis of the full RTL
====================================

The RTL at a1606be was synthesized by ``make synth`` at the slow corner, with
every register kept and ``REASM_CONTEXTS`` at 8. The netlist has 97,768 cells,
21,524 of them registers, in 14,030 um2 of cells beside the 16,854 um2 of the
macros. By Vt the cells are 77.4% RVT, 12.9% LVT and 9.8% SLVT.

The synthesis estimate misses the 869.5 ps clock by 61 ps. Its latest path
runs from ``u_flow_cmd.hash_key[39]`` to ``u_flow_hash.req[42]``, through the
Toeplitz XOR tree of the hash.

Cells by unit
-------------

A second run kept the twelve units as modules to count them. It differs from
the flat netlist by a few hundred cells.

.. table:: Cells by unit, by REASM_CONTEXTS

   ============ ======= ======= ======= =======
   Unit         4       6       8       10
   ============ ======= ======= ======= =======
   reasm        18,792  21,308  23,972  26,929
   egress       20,027  20,029  19,967  20,096
   flow_hash    19,947  20,037  19,892  19,514
   ctx_engine   8,438   8,492   8,503   8,509
   flow_lookup  5,376   5,396   5,378   5,497
   flow_cmd     5,178   5,316   5,310   5,357
   csum_unit    3,775   3,798   3,788   3,789
   hdr_extract  3,623   3,596   3,701   3,749
   cfg_regs     2,794   2,770   2,757   2,766
   rx_fcs       2,549   2,631   2,636   2,596
   fbus_stage   866     865     865     865
   rx_ingress   628     629     628     631
   top          72      63      65      64
   total        92,065  94,930  97,462  100,362
   ============ ======= ======= ======= =======

Each reassembly context costs about 1,350 cells. Placement adds 12% to 14%
(r02, r03), so 8 contexts give about 111,000 cells as placed and 4 contexts
about 105,000. The goal of 50,000 placed cells is out of reach of this knob
alone: 4 contexts come nearest, and the rest must come from the three largest
units. flow_hash builds both 32-bit Toeplitz hashes of a 288-bit string as one
wide AND-XOR array in one cycle, although a slot gives it four. egress holds
the decision chain of 256-bit beats. reasm grows with the contexts.

Not checked
-----------

The counts come from the synthesis estimate of timing, which misses the clock,
so the netlist is larger than one that meets it with margin. The count by unit
is from a run with the units kept apart, which is not the flow's netlist.
