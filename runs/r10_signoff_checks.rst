r10: sign-off's timing, electrical, clock and power checks on the freeze candidate
==================================================================================

``signoff run signoff/palmas_toe.toml -j 4 --only slack,electrical,clocks,power,ir``
read the routed database of r09 (RTL 7754211) in 38 minutes
(``build/signoff/r09_timing``). The whole run, with the function, logic and
deck checks, was not repeated on this database.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 892 s
   OPEN  slack        42 of 45 items passed, 895 s
         fail removal/shift/SS: -0.035947 ns (at least 0), cfg_rst_n to u_cfg_reset.stage1_n$_DFF_PN0_/RESETN; 3 of 6 endpoints miss
   PASS  power        5 of 5 items passed, 972 s
   PASS  clocks       22 of 22 items passed, 2142 s
   ERROR ir           0 of 2 items passed, 1163 s
         error drop/VDD: power.sources: ['M9', 126.92, 18.0] lies on no wire of VDD
   figures: power_mw=158.38 period_ns=0.8695 setup_slack_ns=0.016205 hold_slack_ns=-0.035947

.. table:: Slack by mode and corner (ns)

   ====== ======= ======= =======
   Mode   Corner  Setup   Hold
   ====== ======= ======= =======
   func   SS      +0.016  +0.025
   func   TT      +0.149  +0.015
   func   FF      +0.208  +0.009
   shift  SS      +2.266  -0.036
   shift  TT      +2.546  -0.033
   shift  FF      +2.638  -0.028
   ====== ======= ======= =======

Every functional path meets at every corner. The only misses are the removal
checks of the cfg reset synchronizer's flops in shift mode, where the tester's
cfg_rst_n releases them 28 to 36 ps too early (111 ps in r07). The layout times
the resets in functional mode only. The miss stays in ``tb/pending``.

The clock tree has 296 ps of latency and 44.6 ps of skew, registers on port
paths lie within 29.2 ps of their clock's mean arrival (limit 30 ps), and the
clock slew at the registers is 30.1 ps at the typical corner (limit 60).

The workload (the sustained run) passes on the final netlist. Its power is
158.4 mW, of which 132.6 mW is the macros' (their Liberty power plus the 3 and
5 mW a macro that the specification counts), so power and drop are estimates.

The drop check stopped because the bump points had been generated for the die
of r07, which was larger. ``make signoff/palmas_toe.bumps.toml`` generated them
again from this die, and ``--only power,ir`` ran again (``build/signoff/r09_ir``).
That run passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1082 s
         drop/VDD: 1.1176 % (at most 3), 7.82 mV at clkbuf_2_0_0_fab_clk (94.392, 102.33)
         drop/VSS: 1.1079 % (at most 3), 7.75 mV at macro_clock_1222783 (82.62, 226.26)

The drop of 1.12% on VDD and 1.11% on VSS at the workload's 158.4 mW is under
the 3% limit. The bumps are modelled whole on the M9 straps, 482 points on VDD
and 384 on VSS.

