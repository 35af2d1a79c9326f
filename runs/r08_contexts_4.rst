r08: four reassembly contexts, with the fixes of r07
====================================================

The RTL at a99bb2d sets ``REASM_CONTEXTS`` to 4 and carries the ctx_engine
change that adds a credit return to the entry's waiting update write. It went
from synthesis to GDS with the fixes of r07 in 4 min 17 s (3.2 GB at most).
Synthesis gave 88,924 cells, against 97,807 with eight contexts. The picture
``routed_r08.png`` shows the routed wires: M5 (red) runs down the three
channels, and M6 (blue) crosses the macro field.

.. table:: Stages

   ======================== ========= ========== ==========
   Stage                    WNS (ps)  TNS (ps)   Hold (ps)
   ======================== ========= ========== ==========
   placement                -143.5    \-         \-
   clock tree, after repair -129.6    \-         \-
   global route, after      -121.8    -18,945    +1.0
   final, extracted         -122.4    -16,554    +1.9
   ======================== ========= ========== ==========

Detailed routing closed with no violation once the core grid kept clear of
the gaps between stacked macros. The run before that fix (same RTL, 4 min 6 s)
left 12 minimum-cut violations on V7 of VDD, each on a single via from an
M5 stub 0.096 um tall in such a gap up to a 2 um M8 strap, which the tech LEF
requires to have two cuts.

All failing ends are in ctx_engine, from the result FIFO's count and head to
``write_word``:

.. code-block:: text

   u_ctx_engine.u_result_fifo.count[1]  ->  u_ctx_engine.write_word[6]    -122.4 ps
   AND3 OR2 AO22 INV OAI22 AND2, 14 FAx1 carry stages, NAND2 OR2 OR3 AND2 AND2 AND3 AO331 AO21

The credit add now sits behind the FIFO's select in the same cycle as a
ripple-carry adder of 14 full adders, about 40 cells deep, where the budget is
12 to 14 gate levels. Repair cannot take back 122 ps there, and synthesis
already reported the path. It needs the add moved to a cycle of its own, or
its operand selected a cycle earlier, in the RTL.

The reset synchronizers' bypass muxes were rebuilt as AO22 (two of three; the
third was already one), and with their outputs kept in synthesis the sign-off
checks structure and crossings pass on the layout of the run before the grid
fix, whose netlist is the same. The removal checks of the synchronizer flops
meet by 135 ps or more in the flow's own timing.

``make port-registers`` holds the registers on port paths to the mean
arrival of their clock, as sign-off's clocks check does (ASAP7: 30 ps). On the
final database the worst is -18.2 ps (``u_rx_ingress.beat[15]``, core_clk at
SS), +5.6 ps on cfg_clk and +4.4 ps on fab_clk, so none lies outside. Clock
gates on port paths sit 50 to 95 ps early, as gates do, and are no sinks of
the tree there.

.. table:: Size

   ============================ =========== ===========
   Figure                       r07 (8)     r08 (4)
   ============================ =========== ===========
   synthesized cells            97,807      88,924
   placed cells                 123,542     115,298
   cell area                    18,267 um2  17,086 um2
   hold buffers                 9,352       10,811
   core_clk sinks               20,515      19,506
   ============================ =========== ===========

Sign-off on this RTL
--------------------

``signoff run ... --only structure,crossings,slack,electrical,clocks`` ran on
the layout before the grid fix (``build/signoff/fixes``, 22 min). Structure,
crossings and electrical passed, and slack failed only at func SS:

.. code-block:: text

   fail setup/func/SS: -0.4191 ns (at least 0), cfg_rst_n to _092770__bypass/A2;
        295 of 42840 endpoints miss, by 19.9 ns in all

Register to register, the worst is ctx_engine's -119 ps. The -419 ps came
from the flow's own constraints: this run gave the layout's resets an input
delay of -min 0 against every clock, to repair the removal checks that shift
mode fails. Against the unrelated functional periods those became hold checks
with large requirements, and repair strung 30 hold buffers (1.2 ns) on
``cfg_rst_n``. The removal checks then passed, but the reset's 800 ps bound
did not. The constraint is taken back, so the removal checks of shift mode
fail as in r07 until the layout times them against the reset's own clock.

Not checked
-----------

Only structure, crossings, slack, electrical and clocks of sign-off ran on
this RTL, on the layout before the grid fix. Hold repair still adds about
11,000 buffers, most of them on scan shift paths between flops under different
branches of the tree; ordering each chain by clock leaf after the tree would
take most of them out, and is not done yet.