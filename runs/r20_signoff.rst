r20: the whole sign-off of r19
==============================

r18 read the database of r17 and was stopped once its slack check failed. The
250 ps hold bound that r17 put on the paths from the reset ports to the
synchronizers' first flops had been met with 0.74 ns of hold buffers at SS,
which broke the functional bound of 0.8 ns on the reset port:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1656 s
         fail setup/func/SS: -0.46788 ns (at least 0), core_rst_n to u_core_reset.stage1_n$_DFF_P_/D; 4 of 42845 endpoints miss, by 1.198 ns in all
         fail setup/func/TT: -0.056252 ns (at least 0), core_rst_n to u_core_reset.stage1_n$_DFF_P_/D; 1 of 42845 endpoints miss, by 0.05625 ns in all

The shift-mode hold misses of r16 came from timing each reset against all
three clocks. A reset reaches the registers of its own domain, and cfg_rst_n
also those of the core, which reads the cfg reset as a synchronous input.
Launched at fab_clk's mean arrival (193 ps at SS), core_rst_n met a core flop
clocked at 345 ps, a relation that no register of fab_clk has. The shift
constraints now time core_rst_n against core_clk, cfg_rst_n against cfg_clk
and core_clk, and fab_rst_n against fab_clk, and the bound was taken back.
r19 is the flow with these constraints.

``signoff run signoff/palmas_toe.toml -j 4 --record`` then read the database
of r19 (RTL 9dd3208, flow and constraints of commit 2bb27e3) in 79 minutes
(``build/signoff/r20_full``). The excerpt is ``r20_signoff.txt``.

It ended SIGNOFF PASS: all 28 checks that apply passed, in both modes at SS,
TT and FF.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2268 s
   PASS  drc          3 of 3 items passed, 4360 s
   PASS  lvs          7 of 7 items passed, 656 s
   PASS  gatesim      24 of 24 items passed, 2280 s
   PASS  mutants      2 of 2 items passed, 4715 s
   SIGNOFF PASS palmas_toe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Slack by mode and corner (ns), r16 and r20

   ====== ======= ========= ======== ========= ========
   Mode   Corner  r16 setup r16 hold r20 setup r20 hold
   ====== ======= ========= ======== ========= ========
   func   SS      +0.026    +0.024   +0.023    +0.024
   func   TT      +0.147    +0.014   +0.142    +0.015
   func   FF      +0.198    +0.008   +0.196    +0.008
   shift  SS      +2.467    -0.138   +2.514    +0.024
   shift  TT      +2.611    -0.098   +2.639    +0.015
   shift  FF      +2.690    -0.075   +2.709    +0.008
   ====== ======= ========= ======== ========= ========

.. table:: Other figures of r20

   ================================== ================= =====================
   Figure                             Result            Limit
   ================================== ================= =====================
   port registers from mean arrival   22.9 ps (core)    43.5 ps
   clock slew at registers (TT)       35.9 ps           60 ps
   power of the sustained run (TT)    158.7 mW          none
   static drop                        0.96% VDD,        3% a rail
                                      1.01% VSS
   lines and branches covered         99.7%, 99.3%      90%
   mutants caught                     27 of 30,         26 of 30,
                                      19 of 20 control  14 of 20
   router violations, DRC             0, 0              0
   ================================== ================= =====================

Power and drop rest on the SRAMs' typical-only Liberty and the power that
the specification counts for each macro, so they are estimates, as are the
paths through the SRAMs. The DRC deck ran on 129 of the die's 644 windows,
which is how the sign-off command samples a die of this size. ``--record``
wrote ``runs/signoff.csv`` from this run.
