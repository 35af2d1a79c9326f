Runs
====

Each run is made by ``make`` from a clean build folder at one RTL commit, at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates, 10% on the SRAMs and
25 ps of setup uncertainty, on 8 threads. Timing before the clock tree has
ideal clocks, so hold figures there say little. Figures that rest on the
SRAMs' typical-only Liberty are estimates.

.. table:: Runs

   ===== ======= ================= ========= ========== ======= ======== ===== ======== ==========
   Run   RTL     Stage reached     WNS (ps)  TNS (ps)   Hold    Overflow DRC   Cells    Area (um2)
   ===== ======= ================= ========= ========== ======= ======== ===== ======== ==========
   r01   a1606be synthesis         -61 est.  \-         \-      \-       \-    97,768   14,030
   r02   a1606be global placement  -226.9    -20,043    \-      0.099    \-    109,565  16,872
   r03   a1606be placement, repair +10.9     0          +15.8   \-       \-    111,045  17,008
   r05   a1606be detailed route    -138.2    -10,481    +10.0   0        21    \-       \-
   r06   a1606be routed, ECO       +2.4      0          +7.8    0        0     \-       \-
   r07   4dde6fc routed, sign-off  +1.7      0          +7.7    0        0     123,542  18,267
   r08   a99bb2d routed            -122.4    -16,554    +1.9    0        0     115,298  17,086
   r09   7754211 routed            +10.6     0          +8.9    0        0     111,480  16,836
   r12   9dd3208 routed            +20.1     0          +8.5    0        0     114,623  17,144
   r13   9dd3208 routed            +30.6     0          +8.4    0        0     113,533  17,106
   r15   9dd3208 routed            +16.2     0          +8.4    0        0     115,550  17,209
   r17   9dd3208 routed            +13.3     0          +7.5    0        0     107,995  16,723
   r19   9dd3208 routed            +17.6     0          +8.5    0        0     108,950  16,691
   r21   9dd3208 routed            +20.3     0          +5.1    0        0     104,302  16,352
   r22   9dd3208 routed, sign-off  +29.2     0          +3.2    0        0     104,302  16,352
   r23   9dd3208 ECO, sign-off     +20.7     0          +3.1    0        0     104,302  16,352
   r24   9dd3208 release, sign-off +29.2     0          +3.2    0        0     104,302  16,352
   r26   6dc9cb2 routed            -20.1     -88.8      +5.1    \-       \-    \-       \-
   r27   trial   global route      -16.6     -87.6      +5.0    \-       \-    \-       \-
   r28   0c16dd1 routed, slack     +16.8     0          -7.8    0        0     94,400   \-
   r29   0c16dd1 routed, sign-off  +24.2     0          +5.0    0        0     93,835   15,168
   r30   0c16dd1 ECO, 0.840 ns     +17.0     0          +5.0    0        \-    93,835   \-
   r31   0c16dd1 ECO, sign-off     +17.3     0          +5.0    0        0     93,835   15,169
   r32   0c16dd1 release, sign-off +24.2     0          +5.0    0        0     93,835   15,168
   r33   0c16dd1 routed, sign-off  +1.6      0          +2.3    0        0     99,535   15,722
   r34   0c16dd1 ECO, 0.840 ns     -27.5     -763.0     +3.9    0        \-    99,535   \-
   r35   0c16dd1 metal, sign-off   -21.8     -578.5     +2.5    0        0     99,535   15,722
   r36   dd828ba routed, sign-off  +9.8      0          +3.4    0        0     99,791   15,828
   r37   dd828ba ECO, sign-off     +3.5      0          +3.1    0        0     99,791   15,828
   r38   dd828ba metal, sign-off   +3.7      0          +3.0    0        0     99,791   15,828
   r39   1cf76b3 routed, sign-off  \-        \-         -1.7    0        0     \-       \-
   r40   1cf76b3 routed, sign-off  +5.5      0          +1.9    0        0     99,522   15,747
   r41   1cf76b3 ECO, sign-off     +13.7     0          +1.1    0        0     99,523   \-
   r42   1cf76b3 metal, sign-off   -40.4     -233.7     +1.1    0        0     99,523   \-
   r43   1cf76b3 ECO, sign-off     +10.5     0          +1.2    0        0     99,524   \-
   r44   1cf76b3 metal, sign-off   +10.5     0          +1.2    0        0     99,524   \-
   ===== ======= ================= ========= ========== ======= ======== ===== ======== ==========

From r05 on, WNS, TNS and hold are the flow's own figures on its last
parasitics (global routes in r05, extraction after that), and overflow and DRC
are the global and detailed router's. r05 stopped at detailed routing, so its
figures are those of global route. The overflow of r02 is the global placer's,
not the router's, and no DRC count exists before routing. Cells and area count
standard cells only, without the 9,045 tap and end cells and the 16,854 um2 of
the 20 macros. r04 estimates the static drop of r03 (2.41% on VDD, 1.98% on
VSS). r22 gives sign-off's timing of r21's layout, rebuilt from a fresh clone,
and r23 sign-off's timing of the ECO revision at 0.840 ns.
The records:

- ``r01_synthesis.rst``: cell count by unit and by ``REASM_CONTEXTS``
- ``r02_global_placement.rst``: the CI flow, scan chains and the equivalence check
- ``r03_placement.rst``: timing after repair, with ``r03_worst_path.txt`` and ``placed_r03.png``
- ``r04_ir.rst``: the static drop at the first placement
- ``r05_first_route.rst``: clock tree, SRAM clocks and cfg_clk balance, and
  the router violations between stacked macros
- ``r06_route_detours.rst``: detours under the grid's via stacks, and the
  four-row vias that removed them
- ``r07_signoff.rst``: the first whole sign-off, with ``r07_signoff.txt``
- ``r08_contexts_4.rst``: four reassembly contexts, the ctx_engine credit path,
  and the grid's single vias between stacked macros, with ``routed_r08.png``
- ``r09_update_check.rst``: the update's credit check taken off the pending
  write's select, with ``routed_r09.png``
- ``r10_signoff_checks.rst``: sign-off's slack, electrical, clocks, power and
  drop checks on the database of r09
- ``r13_review_fixes.rst``: the review fixes (DR-12 to DR-17), the outline
  that r12 let drift, and the flow in the frozen outline
- ``r16_signoff.rst``: the whole sign-off of r15, with r11 and r14, which were
  stopped, and the reset bypass that r14's crossing check found
- ``r17_scan_leaves.rst``: the chains stitched again by clock leaf, and the
  hold bound on the reset synchronizers' first flops
- ``r20_signoff.rst``: the reset hold bound of r17 undone by r18, shift
  mode's reset timing, and the whole sign-off of r19, with
  ``r20_signoff.txt`` and ``routed_r19.png``
- ``r21_hold_buffers.rst``: hold buffers by class and their causes, the
  hold margin measured against sign-off's extraction, and the scan chain
  ends, with ``routed_r21.png`` and the picture by unit ``layout_r21.png``
- ``r22_signoff.rst``: the base revision's whole sign-off from a fresh clone,
  the frozen base of the ECO revision, with ``r22_signoff.txt``
- ``eco_trial_r19.rst``: the ECO scripts tried on r19's database
- ``r23_eco.rst``: the ECO revision at 0.840 ns on the frozen base, its
  twenty worst paths before (``eco_base_paths.txt``), its round and its
  sign-off, with ``r23_signoff.txt``

- ``r24_release.rst``: release 1.0, both revisions rebuilt in a fresh clone
  of 0cc7b6b and signed off at the release bars, with ``r24_release.txt``
  and the ECO revision's picture ``layout_eco_r24.png``
- ``r25_area_1_0.rst``: release 1.0 by unit: cells, area, leakage and the
  sustained run's power, and the logic beyond function
- ``r26_hash_trials.rst``: two trial layouts of the reworked hash (r26 and
  r27) and the two RTL changes they led to
- ``r28_freeze_1_1.rst``: RTL freeze 1.1, its synthesis by unit and by
  ``REASM_CONTEXTS``, its outline, and its first layout with sign-off's slack
  and electrical checks
- ``r29_signoff_1_1.rst``: the base of 1.1 to GDS and its whole sign-off,
  with ``r29_signoff.txt`` and the picture by unit ``layout_r29.png``
- ``r30_eco_1_1.rst``: the ECO rounds to 0.840 ns on the base of r29
- ``r31_eco_signoff_1_1.rst``: the ECO revision of 1.1 and its whole
  sign-off with ``--record``, with ``r31_signoff.txt``
- ``r32_release_1_1.rst``: release 1.1, both revisions rebuilt in a fresh
  clone of 61ceeaf and signed off at the release bars, with the SRAM input
  hold and the hold buffers by cause, and ``r32_release.txt``
- ``r33_base_1_2.rst``: base 1.2, RTL freeze 1.1 with spare cells, its whole
  sign-off, the spare cells against 1.1, and the credit bypass tried on it,
  with the picture ``layout_spares_r33.png``
- ``r34_eco_1_2.rst``: the ECO rounds of 1.2, which miss 0.840 ns, the three
  repairs tried, the cause in the routes over the macro field, and the base
  flow's variants
- ``r35_metal_1_2.rst``: metal 1.2 made on ECO 1.2's round 1, and the whole
  sign-offs of ECO 1.2 and metal 1.2, with the picture ``layout_metal_r35.png``
- ``r36_base_1_2_mends.rst``: base 1.2 with the two RTL mends and the SRAM
  clock feeds spread, its whole sign-off, with ``r36_signoff.txt`` and the
  picture ``layout_spares_r36.png``
- ``r37_eco_1_2.rst``: the ECO rounds on the base of r36, the credit bypass
  tried on round 1, and the ECO revision's whole sign-off
- ``r38_metal_1_2.rst``: metal 1.2 on r37's round 1 and its whole sign-off,
  with ``r37_r38_signoff.txt`` for both and the picture ``layout_metal_r38.png``
- ``r39_base_1_2_axil_reset.rst``: the AXI4-Lite readies at a core reset,
  why they need the slave's own synchronizers on both cfg_clk edges, and the
  base's sign-off that failed on hold and port buffers
- ``r40_base_1_2_axil_reset.rst``: base 1.2 with that mend, signed off, with
  ``r40_signoff.txt`` and the picture ``layout_spares_r40.png``
- ``r41_r42_eco_metal.rst``: the ECO rounds on r40 and the ECO revision's
  sign-off, and metal 1.2 on it, which misses setup, with ``r41_r42_signoff.txt``
- ``r43_r44_eco_metal.rst``: the ECO rounds on r40 with the credit bypass
  tried on each round, the ECO revision's sign-off, and metal 1.2 on it,
  signed off, with ``r43_r44_signoff.txt`` and the picture
  ``layout_metal_r44.png``

r11, r14, r16, r18 and r20 are sign-off runs on the databases of r09, r13,
r15, r17 and r19, and make no database of their own. r24 rebuilt the
databases of r22 and r23, r25 is a report on them, and r26 and r27 were
layouts of RTL before the freeze (r27's RTL was never committed, and r26's is
6dc9cb2). r28's slack and hold are sign-off's, from its slack check alone, r29's are
its whole sign-off's, r30's are the ECO round's timing on sign-off's
extraction at 0.840 ns, and r31 is the whole sign-off of r30's round 1. r32
rebuilt the databases of r29 and r30 (the same DEFs), and its row gives the
base; its ECO revision's figures equal r31's. r33 to r35 come from the working folder at
commits 4ff4735 to a2ef550: r33's cells include the 5,061 spare cells, r34's
figures are its round 1 on sign-off's extraction, and r35's are the metal
revision's whole sign-off (the row's cells and area count the same cells as
r33's, rewired). r36 to r38 come from a separate checkout at b12dfba (the ECO and
metal sign-offs at 80b57de, which changes only manuals), and their rows give
each revision's whole sign-off.
r39 to r42 come from a separate checkout: r39 at 635a853, whose setup figure
and cells were not kept (its hold is sign-off's), r40 at 96bd4a1, r41 and r42
at b7741d3; their rows give each revision's whole sign-off, and r42's TNS is
sign-off's sum over its 12 missing ends. r43 and r44 come from a separate
checkout at d51fd95 on r40's base (built again, the same flow); their rows
give each revision's whole sign-off, and their cells count the two buffers
that ECO round 1 added.
