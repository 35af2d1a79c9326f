ECO trial: core_clk at 0.840 ns on r19's database
=================================================

The ECO revision takes core_clk from 0.8695 to 0.840 ns (cfg_clk 1.680 ns,
fab_clk unchanged at 1.000 ns) on the routed and frozen base, with the RTL,
macros, pins and grid kept. ``make eco-rounds`` runs it. Each round reads
sign-off's own extraction of the round before (the SPEF of each corner that
``signoff run signoff/palmas_toe_eco.toml --only parasitics`` writes under
``parasitics/``, with ``-D eco_def`` naming that round's DEF), swaps Vt and
sizes cells on the ends that miss, places only new and resized cells, routes
only their nets, and is proved equal to the RTL and to the base's netlist.
Rounds stop at the first one that meets setup and hold at both corners on its
own extraction, at most three. The base of this record is the flow's database
of RTL 9dd3208 with the flow and constraints of commit 2bb27e3, rebuilt for
it. It matches r19 in cells (108,950 placed) and in the flow's slack at
0.8695 ns (+17.6 ps, hold +8.5 ps).

This trial ran the ECO scripts on r19's database, before the base was frozen,
to try them out. The rounds that count ran on the frozen base (r22) and are
recorded in ``r23_eco.rst``; ``eco_base_paths.txt`` now holds that base's
twenty worst paths.

The base at 0.840 ns
--------------------

On sign-off's extraction the base misses by 7.4 ps at SS, with 5 ends and
18.6 ps of TNS in the flow's timing. Sign-off's own timing session of the same
extraction reads -6.6 ps. ``eco/worst_paths.py`` lists the twenty worst setup
paths, with the slack of each end in the ECO
revision.

.. table:: The twenty worst setup paths of the base at SS

   ============= ===== ============================== =========== ====== ============ =====================
   Unit          Paths Ends                           Slack (ps)  Cells  Skew (ps)    Limited by
   ============= ===== ============================== =========== ====== ============ =====================
   u_hdr_extract 12    ``next_index`` to              -7.4 to     24-28  -26 to -29   the field select
                       ``hdr_fields``                 +10.5                           chain
   u_reasm       4     ``u_commit`` to ``apply_sum``, -5.4 to     22-26  -7 to -18    logic depth
                       ``u_deliver`` to ``dsc``,      +8.9
                       ``pay_length``
   u_flow_hash   4     ``u_reasm.u_deliver`` and      +5.1 to     16-24  -34 to -40   wire across the
                       ``u_hdr_extract`` to ``req``   +11.8                           macro field, early
                                                                                      capture clock
   ============= ===== ============================== =========== ====== ============ =====================

Skew is the capture clock's arrival less the launch clock's, with the
reconvergence pessimism taken back. The header extractor's paths are the
chain of about 30 gates that earlier runs met. The field select from the beat
index ``next_index`` runs through 24 to 28 AO and OA cells with under 7 ps of
wire, and the capture flops behind the clock gate ``field_gate`` are clocked
26 to 29 ps early. 9 to 22 of the cells of each were still LVT or RVT, so Vt
swaps and sizing had room. The reassembly paths are deep but short in wire and
nearly all SLVT already, and sizing closed them. The flow-hash request paths start at x = 27 to 60 um and
end in ``u_flow_hash`` at x = 244 um, across the SRAM columns, with 46 to 52 ps
of wire and the capture clock 34 to 40 ps early. They have the fewest LVT and
RVT cells left (1 to 8), so they are the first to run out of room in a later
ECO. No path of the twenty starts at an SRAM, so the SRAMs' clock-to-output
limits none of them. All twenty end between +20.4 and over +30 ps in the ECO
revision, with no buffer added, so sizing and Vt swaps were enough for each.

Rounds
------

.. table:: Rounds, timed on sign-off's extraction of each (flow timing, ps)

   ===== ========= ========= ======== ======== ========== ======= ============ ==========
   Round Setup WNS Setup TNS Hold SS  Hold FF  Changed    SLVT    Equivalence  Repair
         SS        SS                          (of base)
   ===== ========= ========= ======== ======== ========== ======= ============ ==========
   0     -7.4      -18.6     +23.5    +8.4     0          15.24%  (base)       \-
   1     +19.7     0         +23.5    +8.4     156        15.31%  RTL: pass,   48 s
                                               (0.143%)           base: pass
   ===== ========= ========= ======== ======== ========== ======= ============ ==========

A round's repair session takes under a minute at 8 threads and its two proofs
about another. Sign-off's extraction of each DEF takes 35 to 37 minutes, most
of it in the six timing sessions that the parasitics check runs after writing
the SPEF files in its first three minutes.

Round 1 met, so it is the ECO revision. Its repair log:

.. code-block:: text

   [INFO RSZ-0094] Found 60 endpoints with setup violations.
       final |       0 |     157 |        0 |      0 |     0 |    +0.0% |   19.932 |        0.0 |      0 |
   [INFO RSZ-0051] Resized 157 instances: 43 up, 0 up match, 17 down, 97 VT
   eco: 0 added, 156 resized (98 in place with the same footprint), 16 moved, 149 nets to route

The setup repair aims at 20 ps (``ECO_SETUP_MARGIN``) with Vt swaps and
sizing only. Buffering would follow only where these leave a miss, and hold
repair only where an end misses hold, and neither was needed. The 156 changed
instances are 156 resized cells, 16 of which the legalizer moved, counted
against the 108,970 standard cells and macros of the base (fill, tap and end
cells not counted), well under the 3% allowed. The router ended with no
violation, and no net exceeds a slew, capacitance or fanout limit. Sign-off
counts 528 rerouted nets. The round took the wires off the 149 nets of moved
and resized cells, and the incremental global route took them off 337 more,
since it does so on every net whose cells changed, Vt swaps included.

The round repeats exactly: run again on the same base and extraction at 8
threads, it wrote a DEF and a netlist equal byte for byte to the first. The
base-netlist proof (``equivalence_to_netlist``) pairs every register and port,
scan included, with no reset or constant, and took about 10 s. The proof
against the RTL holds ``scan_en`` at 0 and resets the design, as the flow's
does, and took about 40 s.

A first try aimed at 10 ps and let hold repair run on a base that missed no
hold end. The repair then padded 217 ends that met hold narrowly and added 165
hold buffers and 44 resized cells to the 42 of setup repair, so 1,970 nets
were routed again, and the flow's own extraction read -0.4 ps at
``u_flow_hash.req[35]`` afterwards. Hold repair now runs only on a miss, and
the aim is 20 ps. That try was not extracted by sign-off.

Sign-off checks of the ECO revision
-----------------------------------

``signoff run signoff/palmas_toe_eco.toml --only
bench,slack,frozen,goals,electrical,clocks,sdc,placement -j 4`` read the DEF
of the ECO revision in 67 minutes (``build/signoff/eco_check``) and ended
SIGNOFF PARTIAL with all eight checks passed:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 157 s
   PASS  placement    4 of 4 items passed, 212 s
   PASS  frozen       6 of 6 items passed, 505 s
   PASS  electrical   13 of 13 items passed, 1850 s
   PASS  slack        36 of 36 items passed, 1854 s
   PASS  clocks       22 of 22 items passed, 3991 s
   PASS  sdc          24 of 24 items passed, 3993 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_cycles_per_packet=4 bench_descriptor_latency=10 bench_cycles=3532 die_area_um2=62574 core_area_um2=60422
   cell_area_um2=16692 period_ns=0.84 setup_slack_ns=0.020115 hold_slack_ns=0.008388 eco_changed_pct=0.15784

.. table:: Sign-off figures of the base (r20, 0.8695 ns) and the ECO revision (0.840 ns)

   ==================================== ============ ============
   Figure                               r20          ECO
   ==================================== ============ ============
   setup, func, SS                      +22.9 ps     +20.1 ps
   setup, func, TT                      +142 ps      +127 ps
   setup, func, FF                      +196 ps      +181 ps
   hold, func, SS                       +24 ps       +23.5 ps
   hold, func, FF                       +8.4 ps      +8.4 ps
   setup, shift, SS                     +2,514 ps    +2,514 ps
   port registers from mean (core_clk)  22.9 ps      23.1 ps
   clock slew at registers (TT)         35.9 ps      35.9 ps
   cells added, removed                 \-           0, 0
   cells resized, moved                 \-           156, 16
   nets rerouted                        \-           528
   changed instances (goal figure)      \-           0.158%
   ==================================== ============ ============

The worst setup end at SS is ``u_rx_fcs.stage_term[4]`` from
``u_rx_ingress.beat[23]``, a path that none of the twenty worst of the base
held. The frozen check found no change of logic, pins, pin order, outline or
the M8 and M9 grid. Its figures count the 16 moved cells among the 156 resized
ones as well, so the goal figure (cells added, resized and moved over the
base's 108,970 instances) is 0.158%, where ``eco/changes.py`` counts 156
changed instances, 0.143%.

A first run of the same list without ``bench`` (with ``--record``) had the
same figures, but its goals check ended in error: the locked limits hold goals
on ``bench_cycles_per_packet`` and ``bench_descriptor_latency``, which only
the bench measures. ``--record`` on a second configuration appends rows under
its own name (``palmas_toe_eco,period_ns,0.84`` and so on) to the shared
``runs/signoff.csv``, so the ECO needs no record file of its own. Those rows
were not kept, since a record comes from a whole run.

What was not run
----------------

No whole sign-off run was made of the ECO revision. Its gate-level
simulation, sign-off's equivalence, RTL, structure and crossing checks,
macros, grid, routing, antennas, power, drop, DRC, LVS, corners, constraints
and exceptions are open, as are the project's own scripts on its netlist and
DEF. ``make signoff-eco`` runs all of these. The parasitics check passed on
the same DEF as part of round 1's extraction. The buffer step and the hold
repair of a round were not exercised, since the base needed neither, and no
second round ran.
