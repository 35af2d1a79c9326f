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

Worst paths
-----------

r20's own output folder was not kept. The worst paths below come from a later
run of sign-off's slack, clocks and parasitics checks (``--only``) on r19's
database, rebuilt from the same flow and RTL with the same flow figures
(+17.6 ps, +8.5 ps, 108,950 cells). Its setup and hold figures equal r20's. ``scripts/worst_paths.py`` wrote the block.

::

   palmas_toe, base_timing: SIGNOFF PARTIAL

   func, setup at SS: slack 22.9 ps (MET), group core_clk
     from u_hdr_extract.next_index[0]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_hdr_extract.hdr_fields[93]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     arrival 1141.4 = launch clock 365.2 + data 776.2 in 26 stages
     required 1164.4 = edge core_clk 869.5 + capture clock 316.1 + uncertainty -25.0 + CRPR 21.4 + setup -17.6
     largest steps (ps):
        52.1  _112317_/Y (OR2x2_ASAP7_75t_R)
        48.5  u_hdr_extract.next_index[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
        42.3  rebuffer23003/Y (BUFx3_ASAP7_75t_SL)
        38.0  _112342_/Y (AO32x1_ASAP7_75t_L)
     worst by group (ps): core_clk 22.9, fab_clk 117.8, cfg_clk 162.6, path delay 202.1
     report.json: 22.9 ps

   func, hold at FF: slack 8.4 ps (MET), group core_clk
     from u_flow_cmd.hash_key[319]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_flow_cmd.hash_key[315]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     arrival 216.6 = launch clock 192.4 + data 24.2 in 1 stage
     required 208.2 = edge core_clk 0.0 + capture clock 220.9 + uncertainty 8.0 + CRPR -28.6 + hold 7.9
     largest steps (ps):
        24.1  u_flow_cmd.hash_key[319]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         0.2  u_flow_cmd.hash_key[315]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     worst by group (ps): core_clk 8.4, cfg_clk 9.6, fab_clk 12.0
     report.json: 8.4 ps

   shift, setup at SS: slack 2513.7 ps (MET), group core_clk
     from core_rst_n (input port clocked by core_clk)
     to   mac_tready (output port clocked by core_clk)
     arrival 1828.3 = launch clock 367.0 + input delay 1000.0 + data 461.3 in 10 stages
     required 4342.0 = edge core_clk 5000.0 + capture clock 367.0 + uncertainty -25.0 + output delay -1000.0
     largest steps (ps):
        75.9  rebuffer9502/Y (INVx1_ASAP7_75t_R)
        75.7  rebuffer12247/Y (INVx2_ASAP7_75t_R)
        69.0  input16353/Y (BUFx2_ASAP7_75t_R)
        63.0  rebuffer9453/Y (BUFx6f_ASAP7_75t_SL)
     worst by group (ps): core_clk 2513.7, cfg_clk 2526.0, fab_clk 3274.1
     report.json: 2513.7 ps

   shift, hold at FF: slack 8.4 ps (MET), group core_clk
     from u_flow_cmd.hash_key[319]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_flow_cmd.hash_key[315]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     arrival 216.6 = launch clock 192.4 + data 24.2 in 1 stage
     required 208.2 = edge core_clk 0.0 + capture clock 220.9 + uncertainty 8.0 + CRPR -28.6 + hold 7.9
     largest steps (ps):
        24.1  u_flow_cmd.hash_key[319]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         0.2  u_flow_cmd.hash_key[315]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     worst by group (ps): core_clk 8.4, cfg_clk 9.6, fab_clk 9.6
     report.json: 8.4 ps
