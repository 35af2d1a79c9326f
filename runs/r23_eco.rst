r23: the ECO revision at 0.840 ns, from the frozen base
=======================================================

The ECO revision ran in the same clone as r22, on r22's routed database, the
frozen base. ``make eco-gds`` (at commit 60592be, which adds the ECO's
sign-off configuration and make rules to the base's commit and changes none
of the base's files) extracted the base with sign-off's own extraction, ran
one round of Vt swaps and sizing, proved it equivalent to the RTL and to the
base's netlist, extracted it again, found that it met, and wrote its GDS.
``make signoff-eco`` then ran the whole sign-off of the ECO configuration in
both modes at SS, TT and FF with ``--record``, the project's own scripts on
the ECO's netlist and DEF, and the port register check at 0.840 ns.

The base at 0.840 ns
--------------------

On sign-off's extraction the base misses 0.840 ns by 5.9 ps at SS (TNS
-19.6 ps, flow timing). ``runs/eco_base_paths.txt`` (written by
``make eco-paths``) lists the twenty worst setup paths with what limits each
and their slack after the ECO.

.. table:: The twenty worst setup paths of the base at 0.840 ns, SS

   ============= ===== ============ ====== ========== ============ ===================== ===========
   Unit          Paths Slack (ps)   Cells  LVT, RVT   Skew (ps)    Limited by            After (ps)
   ============= ===== ============ ====== ========== ============ ===================== ===========
   u_hdr_extract 18    -5.9 to +4.4 22-28  7-22       -26 to -29   the field select      +18.7 to
                                                                   chain, early capture  over +33
   u_reasm       2     -0.6, +1.3   22, 27 3          -34, -28     logic depth, early    +23.3,
                                                                   capture               +23.8
   ============= ===== ============ ====== ========== ============ ===================== ===========

Skew is the capture clock's arrival less the launch clock's, with the
reconvergence pessimism taken back. The header extractor's paths are the carry
chain of about 30 gates that earlier runs met: the field select from
``next_index`` to ``hdr_fields`` runs through 22 to 28 AO and OA cells with
under 8 ps of wire, and the capture flops behind the ``field_gate`` clock gate
are clocked 27 to 29 ps early. One of them is a register that feeds itself
through the chain, so it has no skew. 7 to 22 cells of each path were still
LVT or RVT, so Vt swaps and sizing had room. The two reassembly paths are deep
but nearly all SLVT already, and sizing closed them. No path of the twenty
starts at an SRAM or has long wires, so neither the SRAMs' clock-to-output nor
the macro field limits one. Sizing and Vt swaps closed all twenty, with no
buffer, so no RTL change was needed before the freeze.

Rounds
------

.. table:: Rounds, each timed on sign-off's extraction of itself (flow timing)

   ===== ========= ========= ======== ======== ========== ======= ============ ========
   Round Setup WNS Setup TNS Hold SS  Hold FF  Changed    SLVT    Equivalence  Repair
         SS        SS                          (of base)
   ===== ========= ========= ======== ======== ========== ======= ============ ========
   0     -5.9      -19.6     +18.4    +3.4     0          18.32%  (base)       \-
   1     +18.7     0         +18.4    +3.4     215        18.46%  RTL: proved, 40 s
                                               (0.21%)            base: proved
   ===== ========= ========= ======== ======== ========== ======= ============ ========

Round 1 met, so it is the ECO revision. Its repair log:

.. code-block:: text

   [INFO RSZ-0094] Found 56 endpoints with setup violations.
   [INFO RSZ-0051] Resized 217 instances: 35 up, 0 up match, 8 down, 174 VT
   eco: 0 added, 215 resized (172 in place with the same footprint), 11 moved, 120 nets to route

The setup repair aims at 20 ps past met with Vt swaps and sizing only, so the
56 "violations" are ends under 20 ps. Hold repair runs only at ends that miss
hold, and none did. The 215 changed instances are counted against the 104,322
standard cells and macros of the base, without fill, tap and end cells. Each
sign-off extraction took about 35 minutes, since the parasitics check times
every mode and corner after writing the SPEF.

Sign-off of the ECO revision
----------------------------

``make signoff-eco`` ran the whole sign-off of ``signoff/palmas_toe_eco.toml``
in both modes at SS, TT and FF with ``--record``. It ended ``SIGNOFF FAIL
palmas_toe_eco (not signed off): 27 passed; failed: power, ir``. Every other
check passed, DRC and the mutants (27 of 30, 19 of 20) included, and the goals
hold (0.840 ns, 0.217% changed: 215 resized and 11 moved, counted together).
The drop check could not run without the power figure. Power failed on one
item: the workload, the
bench's sustained run, ran core_clk at the base's 0.8695 ns while the mode
signs off at 0.840 ns ("the workload test=sustained runs core_clk at 0.87 ns,
and the mode func signs it off at 0.84 ns; pass the bench that period in
power.workload"). That is a fault of the configuration, not of the layout. The
configuration now passes the bench its period (``workload = "test=sustained
+period_ns=0.840"``, commit aa442a6), and the power and drop checks ran again
on the same layout with ``--only power,ir --record``: both passed, with 161.9 mW for the sustained run at 0.840 ns
(134.8 mW of it the macros) and a static drop of 1.03% on VDD. A whole
run with the corrected configuration has not been made, so the ECO revision is
not signed off by one whole run yet.

.. table:: Sign-off figures, base (r22) against the ECO revision (r23)

   ================================== ================= ================= =====================
   Figure                             Base, r22         ECO, r23          Limit
   ================================== ================= ================= =====================
   core_clk period                    0.8695 ns         0.840 ns          0.840 ns (ECO goal)
   setup, func, SS                    +29.2 ps          +20.7 ps          0
   hold, func and shift, FF           +3.2 ps           +3.1 ps           0
   port registers from mean arrival   36.7 ps           36.7 ps           5% of the period
   power of the sustained run (TT)    158.8 mW          161.9 mW          none
   static drop                        0.99%             1.03%             3% a rail
   changed instances                  \-                215, 0.21%        3% (ECO goal)
   gate-level sustained run           4.00 cycles a     4.00 cycles a     4
                                      packet            packet
   DRC, router violations             0, 0              0, 0              0
   ================================== ================= ================= =====================

The gate-level runs of sign-off start the final netlist from three random
states and from all ones, and the sustained run gave 4.00 cycles a packet and
a descriptor latency of 10 in each of the four. Those runs have no cell
delays, so the cycle count does not depend on the period. The frozen check
found the logic, pins, pin order, outline and the M8 and M9 layers as they
were in the base. Power and drop rest on the SRAMs' typical-only view and the
power that the specification counts for each macro, so they are estimates.

The own scripts ran on the ECO's final netlist and DEF: the scan shift through all 16 chains
(20,510 flops, no mismatch), the four-state run, the SLVT share (18.46%) and
the cells as placed (104,302) passed, and so did the port register check at
0.840 ns (755 core_clk registers, worst +39.8 ps at SS against an allowance of
42.0 ps). These ran beside the sign-off run, from a second work tree of the
same clone on the same build folder, since its own recipe would run them only
after the sign-off ended.

Worst paths
-----------

``scripts/worst_paths.py`` wrote the block below from the run's folder.

::

   palmas_toe_eco, eco_full: SIGNOFF FAIL

   func, setup at SS: slack 20.7 ps (MET), group core_clk
     from u_reasm.u_deliver.current[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_flow_hash.req[35]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
     arrival 1095.4 = launch clock 384.2 + data 711.2 in 24 stages
     required 1116.1 = edge core_clk 840.0 + capture clock 320.6 + uncertainty -25.0 + CRPR 10.6 + setup -30.1
     largest steps (ps):
        59.7  _154024_/Y (AO332x1_ASAP7_75t_L)
        55.7  u_reasm.u_deliver.current[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
        46.5  rebuffer7399/Y (INVx8_ASAP7_75t_SL)
        43.0  _160748_/Y (XOR2x2_ASAP7_75t_SL)
     worst by group (ps): core_clk 20.7, cfg_clk 105.9, fab_clk 107.6, path delay 174.8
     report.json: 20.7 ps

   func, hold at FF: slack 3.1 ps (MET), group core_clk
     from u_reasm.u_write.word_data[193]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_reasm.g_bank[1].g_word[3].u_buffer.u_macro (rising edge-triggered flip-flop clocked by core_clk)
     arrival 265.0 = launch clock 192.0 + data 73.0 in 2 stages
     required 261.8 = edge core_clk 0.0 + capture clock 210.1 + uncertainty 8.0 + CRPR -6.3 + hold 50.0
     largest steps (ps):
        43.7  u_reasm.u_write.word_data[193]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        22.9  _101017_/Y (INVx2_ASAP7_75t_R)
         6.4  u_reasm.g_bank[1].g_word[3].u_buffer.u_macro/wd_in[1] (fakeram_256x64)
     worst by group (ps): core_clk 3.1, cfg_clk 3.5, fab_clk 8.2
     report.json: 3.1 ps

   shift, setup at SS: slack 2499.4 ps (MET), group core_clk
     from core_rst_n (input port clocked by core_clk)
     to   mac_tready (output port clocked by core_clk)
     arrival 1842.9 = launch clock 367.3 + input delay 1000.0 + data 475.6 in 11 stages
     required 4342.3 = edge core_clk 5000.0 + capture clock 367.3 + uncertainty -25.0 + output delay -1000.0
     largest steps (ps):
        65.1  rebuffer12247/Y (INVx2_ASAP7_75t_R)
        59.4  rebuffer25851/Y (INVx3_ASAP7_75t_SL)
        54.5  _092976__bypass/Y (AO22x2_ASAP7_75t_SL)
        52.2  input16353/Y (BUFx3_ASAP7_75t_R)
     worst by group (ps): core_clk 2499.4, cfg_clk 2593.0, fab_clk 3271.3
     report.json: 2499.4 ps

   shift, hold at FF: slack 3.1 ps (MET), group core_clk
     from u_reasm.u_write.word_data[193]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_reasm.g_bank[1].g_word[3].u_buffer.u_macro (rising edge-triggered flip-flop clocked by core_clk)
     arrival 265.0 = launch clock 192.0 + data 73.0 in 2 stages
     required 261.8 = edge core_clk 0.0 + capture clock 210.1 + uncertainty 8.0 + CRPR -6.3 + hold 50.0
     largest steps (ps):
        43.7  u_reasm.u_write.word_data[193]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        22.9  _101017_/Y (INVx2_ASAP7_75t_R)
         6.4  u_reasm.g_bank[1].g_word[3].u_buffer.u_macro/wd_in[1] (fakeram_256x64)
     worst by group (ps): core_clk 3.1, cfg_clk 3.5, fab_clk 5.6
     report.json: 3.1 ps
