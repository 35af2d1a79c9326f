r07: first whole sign-off
=========================

The RTL at 4dde6fc went from synthesis to GDS with ``make gds`` in 4 min 6 s
on 8 threads (3.2 GB at most), and ``signoff run signoff/palmas_toe.toml -j 4``
ran on the result in 1 h 10 min, with 19 GB in its largest process and about
23 GB on the machine. Both ran in an export of that commit with the flow of
this record, since the working tree held RTL edits under way. The excerpt of
its report is ``r07_signoff.txt``, cut from the run's output (the verdict, each
failing check's item lines and the figures).

.. code-block:: text

   SIGNOFF FAIL palmas_toe (not signed off): 17 passed; failed: bench, coverage, mutants,
   gatesim, structure, crossings, power, ir, slack, electrical, goals, record

Layout, decks, the netlist's equivalence with synthesis and with the RTL, the
constraints, the exceptions and the clocks passed. DRC found no marker
outside the 13 rules that stock blocks break (72,071 markers there), on 135
of the 672 windows, and routing found no violation, open or short.

.. table:: Figures

   ======================== ==================== =========================
   Figure                   Flow (extracted)     Sign-off
   ======================== ==================== =========================
   setup WNS, func SS       +1.7 ps              +3.1 ps register to
                                                 register; -510 ps on the
                                                 raw reset (below)
   hold WNS, func           +7.7 ps              +7.4 ps FF, +22.2 ps SS
   clock latency, skew      \-                   299 ps, 62 ps
   port skew                \-                   44 ps (clocks passed)
   clock slew               \-                   25 ps
   cells, cell area         \-                   123,542, 18,267 um2
   utilization              \-                   56.7%
   wire length              \-                   1,258 mm, 1.31 M vias
   ======================== ==================== =========================

Failures and causes
-------------------

- bench, coverage, mutants, gatesim, power, ir and goals: four testbench runs
  fail on the RTL itself (sustained and commands: a CREDIT answered after 33
  cfg cycles against the bound of 32; fragments: descriptor 49 matches neither
  queue; reasm_limits: a payload byte of reassembly delivery 69). The netlists
  fail alike. Power, IR drop and the two goals need the sustained run, so they
  were not measured.
- structure: ``axil_awaddr[1:0]`` and ``axil_araddr[1:0]`` are unread, as the
  interface manual states. They are now listed under ``[[allow]]``.
- crossings and slack (setup and output setup in func): synthesis built each
  reset synchronizer's test bypass as ``(~t | r) & (t | s) & (r | s)``. Its
  third term keeps an arc from the raw reset through the mux with test_mode
  at 0, so the raw ``cfg_rst_n`` reached 2,144 registers and ``axil_wready``
  past its synchronizer, over the 800 ps bound (-510 ps). The synchronizer
  outputs are now kept as nets of their own in synthesis, and the floorplan
  stage rebuilds such a mux as AO22 (``t & r | ~t & s``).
- slack (removal in shift): ``cfg_rst_n`` reached its synchronizer flops
  111 ps early at SS. The flow's timing had the resets as false paths for
  hold, as in func; it now gives them the shift mode's input delays, so that
  the removal checks are repaired.
- electrical: four pins over the 320 ps slew limit (355 ps at worst), left by
  the ECO's rerouting. Repair now keeps 10% of the slew and capacitance limits
  in hand at global route and in the ECO.
- record: ``runs/signoff.csv`` has no row yet.

Not checked
-----------

IR drop and power (the workload fails), and the goals. The DRC deck ran on a
fifth of the die's windows.
