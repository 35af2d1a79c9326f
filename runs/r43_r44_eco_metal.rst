r43 and r44: ECO 1.2 with the bypass tried on each round, and metal 1.2 on it
=============================================================================

The base is r40's (RTL 1cf76b3, built again by ``make gds`` at 8 threads; the
flow is unchanged since 96bd4a1). At 0.840 ns it starts at -24.0 ps on
sign-off's extraction (r41). r42 had failed metal 1.2's sign-off at -40.4 ps
and on three slew limits, because the ECO rounds held the credit ends to a
list from r33's trial on an older base (29.2 ps at most), while on this base
the bypass slows them by up to 80 ps.

First attempt: the trial's list alone (447df47)
-----------------------------------------------

The rounds took the ends and delays of a trial on the layout that each round
changes (the metal stage on a copy of it, timed on sign-off's extraction of
the copy), with the metal stage as in r42 (one spare BUFx4 for the select).
Figures are sign-off's extraction, setup at SS at 0.840 ns.

.. table:: First attempt

   ======================== ========== =========== ===================================
   Layout                   Own setup  With bypass Electrical with the bypass
   ======================== ========== =========== ===================================
   round 0 (base r40)       -24.0 ps   -54.5 ps    3 pins over the slew limit
   round 1 (14 ends held)   0.0 ps     -16.6 ps    3 pins over (spare_g092_nand2_0/A
                                                   328.9 ps against 320)
   round 2                  +9.7 ps    not run     \-
   ======================== ========== =========== ===================================

The select path of the first trial, on the flow's extraction, left the QN of
``u_ctx_engine.entry[0][2]`` (an SDFHx1) at 161 ps into 45 um of wire and the
spare BUFx4 at 107 ps into 16 gates over 80 um: the repair can make the shared
compare and subtract faster, but not that part, and repair_timing run on the
trial copy itself (sizing only) took it from -62.0 to -40.5 ps. The three slew
misses lie on ``payload_length[14]``, whose driver (an OAI22x1, dont_touch as
synthesis made it) reaches the NAND2 spare over 83 um, where before the change
an INVx3 beside it drove the long wire; no round can see that branch. The run
was stopped after round 2, since the list alone does not reach the slew
misses.

Second attempt: two select levels and the nets over a limit (27414ac)
---------------------------------------------------------------------

The metal stage drives the select through a spare BUFx4 beside the register
and one spare BUFx4 for each group of gates no wider than 40 um (three
groups), and each round also buffers, beside its driver, every net that the
trial before it left over a slew or capacitance limit. Rounds, trials and the
metal stage run at six threads.

.. table:: ECO rounds with the bypass tried on each (sign-off's extraction, SS, 0.840 ns)

   ======= ========== =========== ======== =========== ================================
   Round   Own setup  With bypass Hold FF  Electrical  Changes
   ======= ========== =========== ======== =========== ================================
   0       -24.0 ps   -59.8 ps    +1.9 ps  3 over      base r40
   1       +1.1 ps    -7.8 ps     +1.7 ps  0           13 ends held, payload_length[14]
                                                       buffered; 167 instances (0.168%)
   2       +10.4 ps   +10.4 ps    +1.2 ps  0           13 ends held; 366 instances
                                                       (0.368%) over both rounds
   ======= ========== =========== ======== =========== ================================

Hold and the electrical count are those of the trial copy.
Round 1 met alone but its trial missed by 7.8 ps at ``write_word[30]``, so
round 2 took that trial's ends; round 2 meets with the bypass too and is the
ECO revision. Both rounds are proved equivalent to the RTL and to the base's
netlist. In round 2's trial the bypass slows 13 ends by 32.5 to 76.5 ps and
the worst of them keeps +20.7 ps (``dsc[109]``). ``make credit-trial`` prints
each round's trial.

The metal stage on round 2 (``make metal-layout``) wrote a DEF whose SHA-256
equals that of round 2's trial copy, so metal 1.2 is the layout that the trial
timed: 20 spares (5 of them in the cluster, 4 BUFx4 for the select), 55 nets
routed again, no router violation, and no cell added, moved, resized or
removed (``runs/layout_metal_r44.png``).

Sign-off
--------

``make signoff-eco`` and ``make signoff-metal`` ran side by side at d51fd95
(``-j 4``, ``--record``), with ``tb/pending`` empty. Both ended SIGNOFF PASS
with 29 checks (not applicable: antenna, rebuilt, levels, faults, record),
and the own scripts (``checks: 0 of 4 failed``) and the port register check
with its order check passed on each. ``r43_r44_signoff.txt`` holds the check
lines.

.. table:: Sign-off figures

   ======================================= ======================= =======================
   Figure                                  ECO 1.2 (r43)           Metal 1.2 (r44)
   ======================================= ======================= =======================
   setup at SS, func                       +10.5 ps                +10.5 ps
   hold at FF, both modes                  +1.2 ps                 +1.2 ps
   core_clk port registers from the mean   20.4 of 42.0 ps         20.4 of 42.0 ps
   power of the sustained run              161.7 mW                161.7 mW
   static drop                             1.36% VDD, 0.94% VSS    1.36% VDD, 0.94% VSS
   changed, the configuration's count      0.432%                  none (frozen passes)
   line and branch coverage                99.7%, 99.1%            99.7%, 99.1%
   mutants caught, all and control         27 of 30, 19 of 20      27 of 30, 19 of 20
   ======================================= ======================= =======================

The worst setup path of both is on the lookup
(``u_flow_lookup.queue_read[0]`` to ``key_addr[2]``), and the worst hold path
from the cfg registers into ``u_flow_cmd.command_data[80]``; the credit ends
keep +20.7 ps or more. A first pair of these runs was stopped: the metal run,
with ``tb/pending`` still holding its slack and electrical rows, had found
nothing failing under them and asked for their removal, and stopping it
stopped the ECO run too.
