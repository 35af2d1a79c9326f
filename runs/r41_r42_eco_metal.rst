r41 and r42: ECO 1.2 and metal 1.2 on the base of r40
=====================================================

The ECO rounds ran on the routed base of r40 (at 0.840 ns it starts at -24.0
ps on sign-off's extraction), with r33's list of credit ends held to their
trial delays. A first attempt at 96bd4a1 aimed the buffer pass at the 20 ps
margin after sizing had left one end at -0.04 ps; it took 3,299 buffers and
4,485 resized cells, overflowed the incremental routes and measured -55.3 ps,
and round 2 met with 11,068 instances changed (11.1%, against 3%). b7741d3
aims that pass at met. Round 1 then takes the block to -2.6 ps with 117
resized cells, and round 2 meets at +13.6 ps (hold +1.1 ps at FF) with 334
instances changed (0.336%), proved equal to the RTL and to the base.

ECO 1.2 (r41) ended ``SIGNOFF PASS palmas_toe_eco: 29 passed``: setup +13.7
ps at SS, hold +1.1 ps at FF, port registers 19.0 ps from the mean (limit
42.0), frozen logic, pins, pin order, outline, M8 and M9 unchanged. The own
scripts and the port register check passed.

Metal 1.2 (r42), made on r41 by the metal stage with 17 spares and 51 nets
rerouted, ended ``SIGNOFF FAIL palmas_toe_metal: 27 passed; failed: slack,
electrical``::

   fail setup/func/SS: -0.040401 ns (at least 0), u_ctx_engine.entry[0][2]$_DFFE_PP_/QN
        to u_ctx_engine.write_word[19]$_DFFE_PP_/D; 12 of 43782 endpoints miss, by 0.2337 ns in all
   fail slew/func/SS: 3 pins over; worst spare_g092_nand2_0/A 0.3278 ns (at most 0.32)

The worst path leaves ``no_credit`` (context bit 2) through a slow flop output
(161 ps) and one spare BUFx4 that drives 17 gates over 80 um (107 ps). In this
base the credit operand drivers lie 30 to 120 um from the spares that the
change can take (r38: 1.6 to 42.3 um), and r33's list of ends, which the ECO
rounds used, allows 29 ps at most, so ECO 1.2 left those ends no room; r38 had
kept +17.9 ps on the flow's extraction. Not run: a credit trial on r41 and ECO
rounds with its list, which is the next step; `tb/pending` lists the two
checks. The frozen, equivalence, bench and mutant checks of metal 1.2 passed.
