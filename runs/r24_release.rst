r24: release 1.0, both revisions from one fresh clone
=====================================================

``make signoff RELEASE=1`` ran once in a fresh clone of commit 0cc7b6b with an
empty build folder. It synthesized and laid out the base, built the ECO
revision on the base's routed database beside the base's sign-off, and ran
the whole sign-off of each configuration with ``--release`` in turn, in both
modes at SS, TT and FF, each followed by the project's own scripts and the
port register check on that revision's files. A release run applies the
release bars, allows no open item, and compares the main figures with
``runs/signoff.csv`` (the record check); it can't write the record, so the
figures there stay those of r22 and r23. The call took 226 minutes and ended
with status 0: both revisions SIGNOFF PASS at the release bars, and every
own script and port register check passed.

0cc7b6b holds the RTL frozen at 9dd3208, the base's flow of r21 and r22
(2648b62), the ECO's scripts and configuration of r23 with its corrected
power workload (aa442a6), and a make file that builds the ECO's layout beside
the base's sign-off. Later commits add only records, documents and a
picture option.

.. table:: The run, step by step (times on the clock of the machine)

   ===================================== ============= ================================================
   Step                                  Time          Result
   ===================================== ============= ================================================
   base, synthesis to GDS                16:33 - 16:39 final DEF b504ac9f..., as r22's (the frozen base)
   ECO layout, built beside              16:39 - 17:23 round 0 and round 1 extracted by sign-off, round
                                                       1 met and was proved equal to the RTL and to
                                                       the base's netlist; final DEF 6f23dbcc..., as
                                                       r23's
   base, whole sign-off, ``--release``   16:39 - 18:25 SIGNOFF PASS, 29 checks (106 minutes at -j 4)
   base, own scripts and port registers  18:25 - 18:27 all pass
   ECO, whole sign-off, ``--release``    18:27 - 20:18 SIGNOFF PASS, 30 checks (111 minutes at -j 4)
   ECO, own scripts and port registers   20:18 - 20:20 all pass
   ===================================== ============= ================================================

The base and ECO layouts came out with the same DEF checksums as the r22 and
r23 databases, at 8 threads, so the two revisions signed off here are the
ones that r22 and r23 describe, and their GDS, netlists and views are rebuilt
by ``make`` from the committed files. ``make views`` in the same clone then
wrote both revisions' hand-off views in 117 seconds (build/views/base and
build/views/eco).

Base revision
-------------

``SIGNOFF PASS palmas_toe: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. Against r22 the record check is now judged (18 of
18 figures within 2% of the record) rather than written, hence 29 checks
rather than 28. Setup +29.2 ps at SS, hold +3.2 ps at FF in both modes, port
registers 36.7 ps from their clock's mean arrival (limit 43.5 ps), clock slew
37.0 ps, power of the sustained run 158.8 mW (132.6 mW of it the macros,
leakage 2.9 mW at TT), static drop 0.99%, 0 DRC markers in the judged rules
and 0 router violations, coverage 99.7% of lines and 99.3% of branches,
mutants 27 of 30 and 19 of 20 in control logic. The own scripts passed: scan
shift through all 16 chains (20,510 flops, longest chain 1,408, no mismatch),
the four-state run of the synthesized and the routed netlist, the SLVT share
(18.32%) and the cells as placed; the port register check found none beyond
its allowance (core_clk worst +39.8 ps at SS against 43.5 ps).

ECO revision
------------

``SIGNOFF PASS palmas_toe_eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, at core_clk 0.840 ns (cfg_clk 1.680 ns, fab_clk 1.000 ns).
This is the first whole run of the corrected ECO configuration, whose power
workload runs the sustained bench at 0.840 ns. The goals hold: the period at
0.840 ns and 0.217% of the base's instances changed (215 resized, 11 of them
moved, none added or removed), and the frozen check found the logic, pins,
pin order, outline and the M8 and M9 layers as they are in the base. The
record check compared 19 figures with r23's and all lie within 2%.

Setup +20.7 ps at SS and hold +3.1 ps at FF in both modes, port registers
36.7 ps from their clock's mean arrival (limit 5% of 0.840 ns, 42.0 ps),
clock slew 37.0 ps, power of the sustained run at 0.840 ns 161.9 mW (134.8 mW
of it the macros, leakage 2.9 mW at TT), static drop 1.03%, 0 DRC markers in
the judged rules and 0 router violations, coverage 99.7% and 99.3%. The
gate-level runs of the final netlist pass (24 of 24 items), the sustained run
at 4.00 cycles a packet with a descriptor latency of 10. Mutants: 28 of 30
and 19 of 20. The draw is the base's, but this time the command's own proof
showed within its time limit that the ctx_engine_fifo survivor changes no
output, which the verification manual argues, and it drew a 31st mutant in
its place, which the runs caught; in the base's run and in r22 and r23 the
same proof did not end in time, so the figure reads 27 or 28 of 30 by the
machine's load. The own scripts passed on the ECO's netlist and DEF: scan
shift through all 16 chains (20,510 flops, no mismatch), the four-state run,
the SLVT share (18.46%) and the cells as placed (104,302); the port register
check at 0.840 ns found none beyond its allowance (core_clk worst +39.8 ps at
SS against 42.0 ps).

The picture ``runs/layout_eco_r24.png`` (``make image-eco``) shows the ECO
revision by unit with its 215 changed instances in red: most form one
cluster in the header extractor's region by the west edge, where the worst
paths of the base ran, and the others are scattered over the reassembly
unit, the channels between the SRAM columns, and the flow hash and context
engine regions.

The ECO revision's recorded run
-------------------------------

After the release runs, the whole sign-off of the ECO configuration ran once
more in the same clone on the same layout, with ``--record`` and at ``-j 8``
(``signoff run signoff/palmas_toe_eco.toml -j 8 --record``), since r23, the
ECO's earlier ``--record`` run, had ended SIGNOFF FAIL on the power
workload's period. It ended ``SIGNOFF PASS palmas_toe_eco: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record`` in 77 minutes, the
record written rather than compared. It wrote the same 17 figures that r23
and its power rerun had recorded, so ``runs/signoff.csv`` changed only in the
order of its rows. Mutants read 27 of 30 and 19 of 20 in this run (the
survivor's proof did not end in time). The mutant check ended 14 minutes
into the run at ``-j 8``, against 111 minutes at ``-j 4`` in the release
run, where it was the last check to end.

Notes
-----

Power and drop rest on the SRAMs' typical-only Liberty and the power that the
specification counts for each macro, and the paths through the SRAMs on the
same views, so they are estimates. The DRC deck ran on 129 of the die's 644
windows, as the sign-off command samples a die of this size. The equivalence
with the RTL rests, for 72 of 64,065 compare points in the egress's entry
registers, on 20,000 random cycles, as the command's note says. The four
mutant survivors are those that the verification manual explains. The release
runs' record check compared their figures with those of r22 and r23 (with
r23's power and drop rerun); the recorded run above wrote the same figures
again.

Worst paths
-----------

``scripts/worst_paths.py`` wrote the blocks below from the runs' folders.

::

   palmas_toe, release: SIGNOFF PASS

   func, setup at SS: slack 29.2 ps (MET), group core_clk
     from u_hdr_extract.next_index[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_hdr_extract.hdr_fields[109]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     arrival 1138.8 = launch clock 365.4 + data 773.4 in 28 stages
     required 1168.0 = edge core_clk 869.5 + capture clock 317.2 + uncertainty -25.0 + CRPR 21.2 + setup -14.9
     largest steps (ps):
        53.4  u_hdr_extract.next_index[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
        39.3  rebuffer12144/Y (BUFx3_ASAP7_75t_SL)
        38.0  remap23016/Y (AND3x4_ASAP7_75t_SL)
        37.2  _137793_/Y (AO32x1_ASAP7_75t_L)
     worst by group (ps): core_clk 29.2, fab_clk 107.6, cfg_clk 135.4, path delay 175.4
     report.json: 29.2 ps

   func, hold at FF: slack 3.2 ps (MET), group core_clk
     from u_reasm.u_write.word_data[193]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_reasm.g_bank[1].g_word[3].u_buffer.u_macro (rising edge-triggered flip-flop clocked by core_clk)
     arrival 265.0 = launch clock 192.0 + data 73.0 in 2 stages
     required 261.8 = edge core_clk 0.0 + capture clock 210.1 + uncertainty 8.0 + CRPR -6.3 + hold 50.0
     largest steps (ps):
        43.7  u_reasm.u_write.word_data[193]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        22.9  _101017_/Y (INVx2_ASAP7_75t_R)
         6.4  u_reasm.g_bank[1].g_word[3].u_buffer.u_macro/wd_in[1] (fakeram_256x64)
     worst by group (ps): core_clk 3.2, cfg_clk 3.5, fab_clk 8.2
     report.json: 3.2 ps

   shift, setup at SS: slack 2499.4 ps (MET), group core_clk
     from core_rst_n (input port clocked by core_clk)
     to   mac_tready (output port clocked by core_clk)
     arrival 1842.2 = launch clock 366.6 + input delay 1000.0 + data 475.6 in 11 stages
     required 4341.6 = edge core_clk 5000.0 + capture clock 366.6 + uncertainty -25.0 + output delay -1000.0
     largest steps (ps):
        65.1  rebuffer12247/Y (INVx2_ASAP7_75t_R)
        59.4  rebuffer25851/Y (INVx3_ASAP7_75t_SL)
        54.5  _092976__bypass/Y (AO22x2_ASAP7_75t_SL)
        52.2  input16353/Y (BUFx3_ASAP7_75t_R)
     worst by group (ps): core_clk 2499.4, cfg_clk 2593.0, fab_clk 3271.3
     report.json: 2499.4 ps

   shift, hold at FF: slack 3.2 ps (MET), group core_clk
     from u_reasm.u_write.word_data[193]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_reasm.g_bank[1].g_word[3].u_buffer.u_macro (rising edge-triggered flip-flop clocked by core_clk)
     arrival 265.0 = launch clock 192.0 + data 73.0 in 2 stages
     required 261.8 = edge core_clk 0.0 + capture clock 210.1 + uncertainty 8.0 + CRPR -6.3 + hold 50.0
     largest steps (ps):
        43.7  u_reasm.u_write.word_data[193]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        22.9  _101017_/Y (INVx2_ASAP7_75t_R)
         6.4  u_reasm.g_bank[1].g_word[3].u_buffer.u_macro/wd_in[1] (fakeram_256x64)
     worst by group (ps): core_clk 3.2, cfg_clk 3.5, fab_clk 5.6
     report.json: 3.2 ps

   palmas_toe_eco, eco_release: SIGNOFF PASS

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

