r31: the ECO revision of 1.1 and its whole sign-off
===================================================

The whole sign-off of the ECO configuration ran with ``--record`` in the working
folder on round 1 of r30, the ECO revision of RTL freeze 1.1 at 0.840 ns, after
the limits took 1.1's outline as their die-area goal (1f743c3). It covered
both modes at SS, TT and FF, the gate-level runs of the synthesized and final
netlists, power at the ECO's period, drop, DRC and LVS, and took 109 minutes
at ``-j 4``. The project's own scripts and the port register check then ran
on the revision's netlist, DEF and database. The excerpt is
``r31_signoff.txt``.

The run ended ``SIGNOFF PASS palmas_toe_eco: 29 passed``, with antenna,
rebuilt, levels, faults and record not applicable; the record check wrote its
17 figures to ``runs/signoff.csv`` under ``palmas_toe_eco`` in place of release
1.0's. The own scripts passed (scan shift through all 16 chains, 20,958 flops,
no mismatch; the four-state run of the final netlist; 10.17% SLVT; 93,835
cells as placed), and no port register is beyond its allowance (core_clk
+26.6 ps at SS against 42.0 ps).

.. table:: Sign-off of the ECO revision, release 1.0 (r24) against 1.1 (r31)

   ================================== ================= ================= =====================
   Figure                             1.0, r24          1.1, r31          Limit
   ================================== ================= ================= =====================
   setup, func, SS                    +20.7 ps          +17.3 ps          0
   hold, func and shift, FF           +3.1 ps           +5.0 ps           0
   port registers from mean arrival   36.7 ps           27.2 ps           42.0 ps
   clock slew at registers (TT)       37.0 ps           33.2 ps           60 ps
   power of the sustained run (TT)    161.9 mW          161.3 mW          none
   static drop, VDD and VSS           1.03%             1.23%, 1.08%      3% a rail
   changed instances                  0.217%            0.202%            3%
   cells as placed, SLVT share        104,302, 18.5%    93,835, 10.2%     \-, 32%
   die area                           62,574 um2        60,556 um2        60,556 um2
   lines and branches covered         99.7%, 99.3%      99.7%, 99.2%      90%
   mutants caught                     28 of 30,         27 of 30,         26 of 30,
                                      19 of 20 control  19 of 20 control  14 of 20
   router violations, DRC             0, 0              0, 0              0
   ================================== ================= ================= =====================

The ECO configuration's change figure counts a cell that was resized and moved
twice, so it reads 0.202% (190 changes) where r30 counts 176 instances
(0.188%). The frozen check found no change of logic, pins, pin order, outline
or the M8 and M9 grid against r29's routed DEF. Every bench run passes on the
synthesized and the final netlist from three random start states and from all
ones, and the bench's sustained run gives 4.00 cycles a packet and a
descriptor latency of 10 cycles; power was taken on that run at 0.840 ns. Setup at SS is
0.3 ps better than the rounds' own timing on sign-off's extraction (+17.0 ps,
r30), and the worst setup path is the one r30 named, from the request queue's
count into the hash's sum register. The worst hold path is the base's, into a
key macro's write data, and the ECO left it as it was.

Worst paths
-----------

::

   palmas_toe_eco, eco_full: SIGNOFF PASS

   func, setup at SS: slack 17.3 ps (MET), group core_clk
     from u_flow_lookup.queue_count[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_flow_lookup.u_hash.sum[12]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     arrival 1073.0 = launch clock 342.2 + data 730.8 in 22 stages
     required 1090.3 = edge core_clk 840.0 + capture clock 281.4 + uncertainty -25.0 + CRPR 11.7 + setup -17.8
     largest steps (ps):
        87.4  remap26469/Y (AO21x2_ASAP7_75t_SL)
        55.4  remap21180/Y (XOR2x2_ASAP7_75t_SL)
        48.5  u_flow_lookup.queue_count[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        44.9  rebuffer7230/Y (INVx8_ASAP7_75t_SL)
     worst by group (ps): core_clk 17.3, fab_clk 110.7, cfg_clk 113.9, path delay 245.5
     report.json: 17.3 ps

   func, hold at FF: slack 5.0 ps (MET), group core_clk
     from u_flow_lookup.key_wdata_address[56]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_flow_lookup.g_way[0].u_key_addr.u_macro (rising edge-triggered flip-flop clocked by core_clk)
     arrival 248.9 = launch clock 179.3 + data 69.6 in 2 stages
     required 243.9 = edge core_clk 0.0 + capture clock 200.7 + uncertainty 8.0 + CRPR -14.8 + hold 50.0
     largest steps (ps):
        42.1  u_flow_lookup.key_wdata_address[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        25.4  _084470_/Y (INVx3_ASAP7_75t_R)
         2.0  u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[56] (fakeram_256x128)
     worst by group (ps): core_clk 5.0, fab_clk 9.5, cfg_clk 10.1
     report.json: 5.0 ps

   shift, setup at SS: slack 2402.3 ps (MET), group core_clk
     from core_rst_n (input port clocked by core_clk)
     to   mac_tready (output port clocked by core_clk)
     arrival 1898.2 = launch clock 325.5 + input delay 1000.0 + data 572.7 in 11 stages
     required 4300.5 = edge core_clk 5000.0 + capture clock 325.5 + uncertainty -25.0 + output delay -1000.0
     largest steps (ps):
        85.9  rebuffer22422/Y (INVx2_ASAP7_75t_R)
        73.5  input16384/Y (BUFx2_ASAP7_75t_R)
        73.2  output17442/Y (BUFx2_ASAP7_75t_R)
        62.9  _082897__bypass/Y (AO22x2_ASAP7_75t_SL)
     worst by group (ps): core_clk 2402.3, cfg_clk 2621.5, fab_clk 3302.5
     report.json: 2402.3 ps

   shift, hold at FF: slack 5.0 ps (MET), group core_clk
     from u_flow_lookup.key_wdata_address[56]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_flow_lookup.g_way[0].u_key_addr.u_macro (rising edge-triggered flip-flop clocked by core_clk)
     arrival 248.9 = launch clock 179.3 + data 69.6 in 2 stages
     required 243.9 = edge core_clk 0.0 + capture clock 200.7 + uncertainty 8.0 + CRPR -14.8 + hold 50.0
     largest steps (ps):
        42.1  u_flow_lookup.key_wdata_address[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        25.4  _084470_/Y (INVx3_ASAP7_75t_R)
         2.0  u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[56] (fakeram_256x128)
     worst by group (ps): core_clk 5.0, fab_clk 9.5, cfg_clk 10.1
     report.json: 5.0 ps

Not checked
-----------

The run was made in the working folder on the databases of r29 and r30, not
from a fresh clone; the release run rebuilds both revisions from one. The
hand-off views were not written in this run.
