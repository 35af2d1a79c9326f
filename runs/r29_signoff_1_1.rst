r29: the base of 1.1 and its whole sign-off
===========================================

``make signoff-base`` ran in the working folder on the base of RTL freeze 1.1
(0c16dd1) as the flow of e007a1a built it to GDS: the whole sign-off in both
modes at SS, TT and FF with ``--record``, then the project's own scripts and
the port register check. It took 120 minutes at ``-j 4``, beside the ECO rounds
of r30. The build folder was not fresh: the flow had built r28 in it before,
and every stage from synthesis on was rebuilt after the flow change of
e007a1a. No fresh clone has run ``make signoff`` for 1.1.

The run ended ``SIGNOFF PASS palmas_toe: 28 passed``, with frozen, antenna,
rebuilt, levels, faults and record not applicable, as in r22. The own scripts
passed (scan shift through all 16 chains, the four-state runs, 10.09% SLVT,
93,835 cells as placed), and no port register is beyond its allowance. The
excerpt is ``r29_signoff.txt``, and ``runs/signoff.csv`` holds its figures
under ``palmas_toe``; the ECO revision's rows are still those of release 1.0.
The locked pending list's single row matched no failure.

.. table:: Sign-off figures of the base, release 1.0 (r24) against 1.1 (r29)

   ================================== ================= ================= =====================
   Figure                             1.0, r24          1.1, r29          Limit
   ================================== ================= ================= =====================
   setup, func, SS                    +29.2 ps          +24.2 ps          0
   hold, func and shift, FF           +3.2 ps           +5.0 ps           0
   port registers from mean arrival   36.7 ps           27.2 ps           43.5 ps
   clock slew at registers (TT)       37.0 ps           33.2 ps           60 ps
   power of the sustained run (TT)    158.8 mW          158.2 mW          none
   of it macros, clock                132.6, 9.6 mW     132.6, 9.1 mW     none
   leakage of the run (TT)            2.9 mW            2.7 mW            none
   static drop                        0.99%             1.19%             3% a rail
   synthesized cells, sign-off count  89,189            79,665            150,000
   cells as placed                    104,302           93,835            about 109,000
   standard-cell area                 16,352 um2        15,168 um2        none
   die area                           62,574 um2        60,556 um2        62,574 um2; 60,556
   lines and branches covered         99.7%, 99.3%      99.7%, 99.2%      90%
   mutants caught                     27 of 30,         27 of 30,         26 of 30,
                                      19 of 20 control  19 of 20 control  14 of 20
   router violations, DRC             0, 0              0, 0              0
   ================================== ================= ================= =====================

The sustained run's power barely moves, because the hash that went was all in
one cycle of four and the macros draw 132.6 mW of it. The drop grows with the
power density of the smaller die. The worst setup path is again the header
extractor's field select, as in 1.0, and the worst hold path ends at a key
macro's write data. The hash's own paths end at +17 ps or more even at 0.840 ns
(r30).

Release 1.0 against 1.1
-----------------------

``make area-report`` on r29's layout and sign-off run gives the table by unit
that r25 gave for release 1.0. Leakage at SS and TT is that of the standard
cells without activity, and the run's leakage is sign-off's at TT with the
workload's pin states. The hash of 1.0 was a unit of its own. In 1.1 it is part
of flow_lookup, whose cells include the bucket arrays, which feed the key
macro address, and the request queue, so the two units are compared together.

.. table:: Release 1.0 (r24, r25) against 1.1 (r29)

   =========================== ============ ============ ============ ============
   Figure                      1.0 base     1.0 ECO      1.1 base     1.1 ECO
   =========================== ============ ============ ============ ============
   synthesized cells           89,209       89,209       79,685       79,685
   cells as placed             104,302      104,302      93,835       93,835
   of them flow hash and       27,473       27,473       17,279       \-
   lookup with request former
   standard-cell area (um2)    16,352       16,353       15,168       \-
   die area (um2)              62,574       62,574       60,556       60,556
   hold buffers                1,394        1,394        886          886
   clock tree cells            1,770        1,770        1,729        1,729
   SLVT share                  18.3%        18.5%        10.1%        10.2%
   leakage at SS, no activity  1.63 mW      \-           0.92 mW      \-
   leakage at TT, the run      0.34 mW      \-           0.17 mW      \-
   sustained-run power         158.8 mW     161.9 mW     158.2 mW     not run
   setup at SS                 +29.2 ps     +20.7 ps     +24.2 ps     +17.0 ps
   hold at FF                  +3.2 ps      +3.1 ps      +5.0 ps      +5.0 ps
   =========================== ============ ============ ============ ============

The ECO columns of 1.1 are the rounds of r30 on sign-off's extraction, and no
whole sign-off has run on them. The flow hash and lookup row counts u_flow_hash,
u_flow_lookup and u_flow_request as the unit vote of the layout picture
assigns cells: 21,837 and 5,636 cells in 1.0, 15,737 and 1,542 in 1.1, and
3,664 against 2,553 um2. Their leakage at SS falls from 0.96 to 0.34 mW, which
is most of the block's fall.

DR-18
-----

The clock tree of 1.1 balances cfg_clk at the 648 cfg_clk and 1,177 core_clk
registers on paths between the two clocks, with 9 delay cells at the cfg_clk
root. Timed in the layout tool on sign-off's parasitics of r29:

.. table:: cfg_clk to core_clk crossing, at FF

   ============================================ ============= =============
   Figure                                       1.0 (r24)     1.1 (r29)
   ============================================ ============= =============
   crossing registers' mean arrival, core - cfg +2.9 ps       -1.8 ps
   worst hold, cfg_clk to core_clk              +5.4 ps       +7.1 ps
   worst hold, core_clk to cfg_clk              +9.7 ps       +16.7 ps
   worst setup at SS, cfg_clk to core_clk       +99.5 ps      +130.1 ps
   ============================================ ============= =============

1.0's figures are of its own layout (sign-off read +5.3 ps on it); the same
change of the clock tree on 1.0's placed database, with everything else held,
took that path to +10.8 ps. In 1.1 the worst cfg_clk to core_clk end is
``u_flow_cmd.command_data[139]``, one of the command copy's bits, whose capture
clock arrives 4.1 ps after its launch; the core_clk crossing registers still
spread over 23 ps at FF against 10 for the cfg_clk ones, which the root delay
cannot narrow.

Where the hash lands
--------------------

``runs/layout_r29.png`` (``make image-units``) shades the hash apart from the
rest of flow_lookup. The cells that feed its sum and held registers sit east
of way 3's key word macro, about x = 219 to 253 um and y = 111 to 132 um,
beside the key register of flow_cmd and the context engine that takes the
result; the bucket arrays, whose cells the picture counts with flow_lookup
because they feed the key macro address, fill the two way channels and the
band below them. In 1.0 the whole hash sat on the east side, and the ECO
revision's worst path ran from the reassembly read-out to its request
register. In 1.1 the request register has no hash behind it, the trial layouts
r26 and r27 showed the two paths that the placement of the arrays made long,
and the RTL fixed both. At 0.8695 ns the hash's worst path ends at +24 ps or
more, and the block's worst is elsewhere, so the hash is left where the placer
puts it, with no region.

Worst paths
-----------

::

   palmas_toe, full: SIGNOFF PASS

   func, setup at SS: slack 24.2 ps (MET), group core_clk
     from u_hdr_extract.next_index[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
     to   u_hdr_extract.hdr_fields[101]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
     arrival 1094.9 = launch clock 322.7 + data 772.2 in 26 stages
     required 1119.2 = edge core_clk 869.5 + capture clock 278.4 + uncertainty -25.0 + CRPR 11.7 + setup -15.5
     largest steps (ps):
        52.3  u_hdr_extract.next_index[2]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
        48.1  _120306_/Y (AO21x1_ASAP7_75t_R)
        39.9  rebuffer20320/Y (BUFx6f_ASAP7_75t_SL)
        39.0  _120307_/Y (OA332x1_ASAP7_75t_L)
     worst by group (ps): core_clk 24.2, fab_clk 110.7, cfg_clk 143.4, path delay 245.1
     report.json: 24.2 ps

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

   shift, setup at SS: slack 2403.0 ps (MET), group core_clk
     from core_rst_n (input port clocked by core_clk)
     to   mac_tready (output port clocked by core_clk)
     arrival 1897.9 = launch clock 325.9 + input delay 1000.0 + data 572.0 in 11 stages
     required 4300.9 = edge core_clk 5000.0 + capture clock 325.9 + uncertainty -25.0 + output delay -1000.0
     largest steps (ps):
        85.9  rebuffer22422/Y (INVx2_ASAP7_75t_R)
        73.5  input16384/Y (BUFx2_ASAP7_75t_R)
        73.2  output17442/Y (BUFx2_ASAP7_75t_R)
        62.9  _082897__bypass/Y (AO22x2_ASAP7_75t_SL)
     worst by group (ps): core_clk 2403.0, cfg_clk 2621.5, fab_clk 3302.5
     report.json: 2403.0 ps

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

The run was not from a fresh clone, and ``make signoff`` of both revisions in
one call has not run for 1.1. The ECO revision of 1.1 has no whole sign-off
(r30). The hand-off views of 1.1 were not written. The rtl check still rests on
20,000 random cycles for 65 of its 65,409 compare points, in the egress's
entry registers, as in 1.0.
