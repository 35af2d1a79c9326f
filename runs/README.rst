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
   ===== ======= ================= ========= ========== ======= ======== ===== ======== ==========

The overflow of r02 is the global placer's, not the router's. Nothing is
routed yet, so no DRC count exists. Cells and area count standard cells only,
without the 9,045 tap and end cells and the 16,854 um2 of the 20 macros. r04
estimates the static drop of r03 (2.41% on VDD, 1.98% on VSS). The records:

- ``r01_synthesis.rst``: cell count by unit and by ``REASM_CONTEXTS``
- ``r02_global_placement.rst``: the CI flow, scan chains and the equivalence check
- ``r03_placement.rst``: timing after repair, with ``r03_worst_path.txt`` and ``placed_r03.png``
- ``r04_ir.rst``: the static drop at the first placement
