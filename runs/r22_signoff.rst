r22: the base revision's sign-off from a fresh clone
====================================================

``make signoff-base`` ran in a fresh clone of the repository with an empty
build folder. It synthesized and laid out the base from the committed files
(commit 2648b62, the flow of r21), then ran the whole sign-off in both modes
at SS, TT and FF with ``--record`` (at commit 437dd70, which changes only the
sign-off recipe of the make file), the project's own scripts, and the port
register check. The layout is r21's: the final DEF has the same checksum as
the one built in the working folder. A first start at 2648b62 stopped at once,
since the recipe asked for ``--record`` and ``--release`` in one run, which
the sign-off command refuses ("CI and releases compare figures with the
record; write it in a run of your own"). The release run is now a run of its
own (``make signoff RELEASE=1``).

The run ended ``SIGNOFF PASS palmas_toe: 28 passed``, with frozen, antenna,
rebuilt, levels, faults and record not applicable (nothing frozen or rebuilt,
no antenna rules in the kit, no hardened block, no planted fault, and the
record written by this run). It took 117 minutes at ``-j 4``, beside other
work on the machine. The excerpt is ``r22_signoff.txt``, and
``runs/signoff.csv`` holds its figures under ``palmas_toe``. This database is
the frozen base from which the ECO revision starts.

.. table:: Sign-off figures, r20 (r19's database) against r22 (r21's)

   ================================== ================= ================= =====================
   Figure                             r20               r22               Limit
   ================================== ================= ================= =====================
   setup, func, SS                    +22.9 ps          +29.2 ps          0
   hold, func and shift, FF           +8.4 ps           +3.2 ps           0
   port registers from mean arrival   22.9 ps           36.7 ps           43.5 ps
   clock slew at registers (TT)       35.9 ps           37.0 ps           60 ps
   power of the sustained run (TT)    158.7 mW          158.8 mW          none
   leakage (TT)                       not recorded      2.9 mW            none
   static drop                        0.96% VDD,        0.99%             3% a rail
                                      1.01% VSS
   standard-cell area                 16,691 um2        16,352 um2        none
   die area                           62,574 um2        62,574 um2        62,574 um2
   lines and branches covered         99.7%, 99.3%      99.7%, 99.3%      90%
   mutants caught                     27 of 30,         27 of 30,         26 of 30,
                                      19 of 20 control  19 of 20 control  14 of 20
   router violations, DRC             0, 0              0, 0              0
   ================================== ================= ================= =====================

The hold buffers of r21 left the workload's power where it was: the macros
draw 132.6 mW of the 158.8 mW, and the 4,578 buffers that went were on paths
that switch little. Hold fell to +3.2 ps at FF, at a 50 ps hold into an SRAM
input, because the flow now pads only the ends that miss its 5 ps margin. The
die area goal holds at 62,574 um2. Power and drop rest on the SRAMs'
typical-only Liberty and the power that the specification counts for each
macro, so they are estimates, as are the paths through the SRAMs. The DRC deck
ran on 129 of the die's 644 windows, as the sign-off command samples a die of
this size. The equivalence with the RTL rests, for 72 of 64,065 compare points
in the egress's entry registers, on 20,000 random cycles, as the command's
note says.

The own scripts passed: the scan shift through all 16 chains (20,510 flops,
no mismatch), the four-state run of the synthesized and the routed netlist,
the SLVT share (18.3%) and the cells as placed (104,302, 55.0% of the core),
and the port register check (755 core_clk registers, worst +39.8 ps at SS
against 43.5 ps).

The four mutant survivors are those that the verification manual explains.

Worst paths
-----------

``scripts/worst_paths.py`` wrote the block below from the run's folder.

::

   palmas_toe, full: SIGNOFF PASS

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
