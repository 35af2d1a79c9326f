r06: detours under the grid's via stacks
========================================

With the fixes of r05, the same netlist (RTL at a1606be) routed with no
violation, but lost its timing between global and detailed routing.

.. table:: Worst setup slack by stage, before the grid fix

   ========================= ========= ============ ==========
   Stage                     WNS (ps)  TNS (ps)     Hold (ps)
   ========================= ========= ============ ==========
   clock tree, after repair  +12.6     0            +1.3
   global route, before      -332.3    \-           -57.2
   global route, after       -41.7     -136         +7.9
   extracted, before ECO     -349.3    -11,436      -13.9
   final, after ECO          -212.2    -11,759      +7.8
   ========================= ========= ============ ==========

The failing paths ran through small repair buffers driving nets of 40 to 60 fF.
The routed nets were three to five times their half-perimeter, on every
layer, where global routing had seen them short:

.. code-block:: text

   net425     cap=60.2 fanout=3 hpwl=69.3  M2=52 M3=180 M4=10 M5=44 M6=3
   net3846    cap=58.0 fanout=3 hpwl=46.6  M3=9  M4=43  M5=175 M6=8 M7=16
   _021562_   cap=64.0 fanout=3 hpwl=60.5  M2=25 M3=68 M4=44 M5=152 M6=1

The global router reported no reduction of M6 or M7 resources for the grid,
and 6 to 7% of the die over what detailed routing can fill. The grid joined
M5 to M8 with full via arrays: under a 1.6 um M8 strap (2.0 um over the
macros) each stack left M6 and M7 pads 0.12 um wide and 1.6 um tall, one at
every M5 strap, 2.7 um apart in the core and closer over the macros. Each pad
closes 25 M6 tracks, so in more than half of every 3 um of height the
horizontal M6 tracks were cut every few microns, and the router went round.

Fix
---

The M5 to M8 connections of both grids are held to four rows of cuts
(``add_pdn_connect -max_rows 4``). The pads are 0.29 um tall, and a stack's
resistance rises to about 7 ohms, about 1.6 mV at the current each stack
carries.

.. table:: The same flow, before and after the via fix

   ===================== =============== =========
   Figure                full arrays     four rows
   ===================== =============== =========
   global route, before  -332.3 ps       -23.7 ps
   global route, after   -41.7 ps        +0.55 ps
   extracted, before ECO -349.3 ps       +2.4 ps
   final setup WNS, TNS  -212.2, -11,759 +2.4, 0
   final hold            +7.8 ps         +7.8 ps
   slew violations       72              0
   detailed route        95 s            32 s
   ===================== =============== =========

The clock tree of this run had 335 to 351 ps of latency on core_clk at the
slow corner, and ten delay cells brought cfg_clk to 7.3 ps of it. Hold repair
added 4,215 buffers at the tree and 5,882 at global route.

Not checked
-----------

The static drop with the narrower via stacks was not estimated again; the
sign-off run's ``ir`` judges it.
