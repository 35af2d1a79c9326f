r37: ECO 1.2 on the base of r36, and the credit bypass tried on it
===================================================================

``make signoff`` at b12dfba ran the ECO rounds on the routed base of r36 beside
the base's sign-off, and then ``make credit-trial`` made the credit bypass on a
copy of the ECO revision. The ECO revision's whole sign-off ran with
``--record`` at ``-j 4`` from 80b57de (manuals only since b12dfba), side by
side with the metal revision's (r38). The rounds held the credit ends of
``eco/credit_bypass_ends.txt`` (the list of r33's trial) to their delays, as
in r34.

Rounds
------

.. table:: ECO rounds of 1.2 at 0.840 ns, flow timing on sign-off's extraction

   ===== ========= ========= ======== ======== ========== ======= ==============
   Round Setup SS  TNS SS    Hold SS  Hold FF  Changed    SLVT    Equivalence
   ===== ========= ========= ======== ======== ========== ======= ==============
   0     -22.2 ps  -243.3 ps +20.0 ps +3.9 ps  0          11.96%  base
   1     +2.3 ps   0         +20.0 ps +3.7 ps  101        11.99%  RTL and base
                                               (0.101%)           netlist: proved
   ===== ========= ========= ======== ======== ========== ======= ==============

Round 1 resized 101 cells, moved 9 of them and added none, and met, so it is
the ECO revision. The flow's own extraction of the same database reads
-5.7 ps on the lookup paths, so the stop rule's reading on sign-off's
extraction decides here. r34 started from -28.0 ps (TNS -900.6 ps) on base
1.2 of r33 and its round 1 stopped at -27.5 ps. The two bases differ in the
RTL mends and in the clock tree step of r36. Which of the two gave the
difference was not tried apart.

Credit bypass trial
-------------------

The trial rewired the same 17 spares on a copy of round 1 and timed it on
sign-off's extraction at 0.840 ns (``make credit-trial``)::

   u_ctx_engine.write_word[27]$_DFFE_PP_/D 21.1 46.4 25.3
   u_ctx_engine.write_word[19]$_DFFE_PP_/D 15.8 67.9 52.1

Two ends are slowed by 1 ps or more: ``write_word[27]`` by 21.1 ps, which
keeps +25.3 ps, and ``write_word[19]`` by 15.8 ps. The block keeps +2.5 ps at
SS with the bypass. r33's trial had slowed twelve ends by up to 29.2 ps. The
committed list stays r33's, because the ECO revision was built with it, and a
new list changes the rounds that made it.

Whole sign-off
--------------

``SIGNOFF PASS palmas_toe_eco: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``. The own scripts passed (``checks: 0 of 4 failed``),
and so did the port register check (+27.6 ps at SS against 42.0).

::

   func, setup at SS: +3.5 ps, group core_clk
     from u_flow_lookup.queue_read[1]$_DFFE_PP_
     to   u_flow_lookup.res[18]$_DFFE_PP_
   func, hold at FF: +3.1 ps, group core_clk
     from u_flow_lookup.key_wdata_address[99]$_DFF_P_
     to   u_flow_lookup.g_way[2].u_key_addr.u_macro
   shift, hold at FF: +3.1 ps (the same path)

   frozen  logic, pins, pin_order, outline, layer/M8, layer/M9: 0 changes
   goals   eco_changed_pct: 0.11021 (at most 3)

.. table:: ECO 1.2 before and after, sign-off's figures

   ================================== ================ ================
   Figure                             r35 (ECO, r34)   r37
   ================================== ================ ================
   setup at SS                        -21.8 ps         +3.5 ps
   hold at FF, both modes             +3.0 ps          +3.1 ps
   port registers from mean, SS       55.4 ps          26.8 ps (limit 42.0)
   changed, configuration's count     0.016%           0.110%
   power of the sustained run         160.9 mW         161.9 mW
   static drop, VDD and VSS           1.16%, \-        1.38%, 0.90%
   SLVT share                         12.72%           11.99%
   coverage, lines and branches       99.7%, 99.2%     99.7%, 99.2%
   mutants caught                     27/30, 19/20     27/30, 19/20
   DRC markers, router violations     0, 0             0, 0
   verdict                            FAIL: slack,     PASS, 29 checks
                                      clocks
   ================================== ================ ================

The hand-off views were not written in this run.
