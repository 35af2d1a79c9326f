r35: metal 1.2 on ECO 1.2, and the whole sign-offs of both
==========================================================

``make metal-gds metal-synth`` made the credit bypass in metal on ECO 1.2,
which is round 1 of r34 (``ECO_ACCEPT_MISS=1``), and synthesized the patched
RTL as the configuration's reference netlist. ``make signoff-eco`` and ``make
signoff-metal`` then ran the two whole sign-offs side by side at ``-j 4`` each,
with ``--record``, the own scripts and the port register check.

The metal stage
---------------

The stage found the sixteen operand nets, sorted their loads by the registers
they reach, and rewired 17 spares: 13 AND2 and a BUFx4 of the cluster, and an
AND2 and two NAND2 of grid group 078 beside it, 7 um west of the cluster. Bits
1 and 3 reach part of the credit check through an inverter that also feeds the
descriptor's length, so those loads took NAND2 gates. It cleared dont_touch on
those 17 only, destroyed the wires of the 38 nets whose pins changed, and the
router routed them again with no violation. No cell was added, moved, resized
or removed, and the picture's change count against ECO 1.2 is zero
(``runs/layout_metal_r35.png``, ``make image-metal``: the 17 changed nets,
127 um of wire, all beside context way 3).

::

   spare spare_c_and2_0 AND2x2_ASAP7_75t_L at 195.53 42.52: A=net11761 (39.7 um),
     B=u_ctx_engine.no_credit_n (0.3 um), Y=u_ctx_engine.credit_length\[2\] (7.0 um)
   spare spare_g078_nand2_0 NAND2x1_ASAP7_75t_L at 188.62 41.72: A=u_ctx_engine.payload_length\[1\]
     (26.6 um), B=u_ctx_engine.no_credit_n (0.8 um), Y=u_ctx_engine.credit_length_n\[1\] (4.1 um)
   spare spare_c_buf_0 BUFx4_ASAP7_75t_L at 196.53 42.80: A=_001891_ (19.5 um),
     Y=u_ctx_engine.no_credit_n (9.0 um)
   spares without dont_touch: 17, all of them used
   spares used 17, nets rerouted 38

Each spare drives loads 4 to 9 um away. An input's figure is the distance to
the nearest other pin left on the net it joins: the operand's nets ran to the
credit loads beside the cluster before, so after the change they run to the
spares there, and their nearest remaining pins, the driver or the descriptor's
length, lie 11 to 85 um away. ``make metal-equivalence`` proved the metal
netlist equal to the patched RTL.

The credit ends
---------------

Timed at 0.840 ns on sign-off's extraction of ECO 1.2 and of metal 1.2, the
bypass slows the same twelve ends as on the base, by the same delays, since
ECO 1.2's round touched none of them: ``write_valid`` by 29.2 ps, from +38.0 to
+8.8 ps, ``write_word[27]`` from +38.3 to +12.7 ps, ``write_word[31]`` from
+41.0 to +15.2 ps, and ``dsc[109]``, a bit of the status, from +74.2 to
+49.5 ps. Every credit end meets with 8.8 ps or more, so the bypass fits where
it lands (DR-31). ECO 1.2 was made with these ends held to their delays, but
its rounds stopped before they reached them (r34).

Sign-off
--------

Both runs end ``SIGNOFF FAIL`` with 27 checks passed and two failed: ``slack``
(setup at SS) and ``clocks`` (the port registers of base 1.2, r33). The own
scripts passed on each revision's netlist and DEF (scan shift through all 16
chains with the 335 spare flops apart, four-state runs, 12.72% SLVT, 99,535
cells as placed), and the port register check failed as on the base.

.. table:: The whole sign-offs of r35

   ================================ ==================== ====================
   Figure                           ECO 1.2 (round 1)    Metal 1.2
   ================================ ==================== ====================
   verdict                          FAIL: slack, clocks  FAIL: slack, clocks
   setup at SS                      -21.8 ps             -21.8 ps
   hold at FF, both modes           +3.0 ps              +2.5 ps
   port registers from mean, SS     55.4 ps (limit 42.0) 55.4 ps (limit 42.0)
   frozen                           pass, against base   pass, against ECO 1.2
                                    1.2                  (base layers)
   cells added, resized, moved      0, 11, 5 (0.016%)    0, 0, 0
   nets rerouted                    191                  39
   equiv and rtl                    pass                 pass, patched RTL
   bench (12 runs)                  pass                 pass, no_credit runs
   coverage, lines and branches     99.7%, 99.2%         99.7%, 99.2%
   mutants caught                   27/30, 19/20         27/30, 19/20
   power of the sustained run       160.9 mW             160.9 mW
   static drop, VDD                 1.16%                1.16%
   DRC markers, router violations   0, 0                 0, 0
   ================================ ==================== ====================

Sign-off counts 39 rerouted nets in the metal revision where the stage counts
38 (the latter include the two tie-low nets that the used spares left); the
difference was not traced.
The metal revision's mutant survivors are the four of 1.1, read in the patched
copy of the RTL.

The two runs fail setup at SS on the lookup paths of r34, and the metal
revision's worst path is the hash's, not the credit check's::

   func, setup at SS: slack -21.8 ps (VIOLATED), group core_clk
     from u_flow_lookup.u_hash.step[0]$_DFFE_PP_
     to   u_flow_lookup.u_hash.sum[9]$_DFF_P_
     arrival 1098.9 = launch clock 378.4 + data 720.5 in 19 stages
     largest steps (ps):
       112.3  rebuffer30891/Y (INVx8_ASAP7_75t_SL)
       104.9  _136790_/Y (XOR2x2_ASAP7_75t_SL)
   func, hold at FF: slack 2.5 ps (MET), group core_clk
     from mac_tdata[199] (input port clocked by core_clk)

Not checked
-----------

Neither run was a release run, and their figures were not committed to
``runs/signoff.csv``, which still holds release 1.1's. The hand-off views of
1.2 were not written.
