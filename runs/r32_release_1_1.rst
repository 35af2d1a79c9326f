r32: release 1.1, both revisions from one fresh clone
=====================================================

``make signoff RELEASE=1`` ran once in a fresh clone of commit 61ceeaf with
an empty build folder. It synthesized and laid out the base, built the ECO
revision on the base's routed database beside the base's sign-off, ran the
whole sign-off of each configuration with ``--release`` in turn, in both modes
at SS, TT and FF, each followed by the project's own scripts and the port
register check on that revision's files, and then wrote both revisions'
hand-off views. A release run applies the release bars, allows no open item,
and compares the main figures with ``runs/signoff.csv`` (the record check),
which holds the base's figures of r29 and the ECO revision's of r31. The call
took 219 minutes and ended with status 0: both
revisions SIGNOFF PASS at the release bars (the base with 28 checks, the ECO
revision with 30), every own script and port register check passed, and both
revisions' hand-off views were written.

61ceeaf holds RTL freeze 1.1 (0c16dd1), the flow of r29 (e007a1a), the
ECO's scripts and configuration of r30, the locked limits with 1.1's outline
(1f743c3), the reports of the SRAM input hold and the input hold buffers, the
views step of ``make signoff``, the unit tests of the review of 1.1, and the
record of r31. Later commits add only records, documents and unit bench
corrections.

The clone had no lock folder beside it when the call started, so the base's
whole run reported its lock check as not applicable ("nothing was
compared"). The lock folder was put beside the clone 27 minutes in, during the
base's run and before the ECO revision's, whose run judged the lock. The base
configuration's lock check was then run alone on the same clone
(``signoff run signoff/palmas_toe.toml --only lock``): ``PASS lock 3 of 3
items passed``, with the limits' die-area goal of at most 60,556 um2.

.. table:: The run, step by step (times on the clock of the machine)

   ===================================== ============= ================================================
   Step                                  Time          Result
   ===================================== ============= ================================================
   base, synthesis to GDS                08:46 - 08:52 final DEF f0dc2edb..., as r29's
   ECO layout, built beside              08:52 - 09:32 round 0 and round 1 extracted by sign-off, round
                                                       1 met and was proved equal to the RTL and to
                                                       the base's netlist; final DEF 6010a5a3..., as
                                                       r30's
   base, whole sign-off, ``--release``   08:52 - 10:37 SIGNOFF PASS, 28 checks (104 minutes at -j 4)
   base, own scripts and port registers  10:37 - 10:38 all pass
   ECO, whole sign-off, ``--release``    10:38 - 12:21 SIGNOFF PASS, 30 checks (103 minutes at -j 4)
   ECO, own scripts and port registers   12:21 - 12:23 all pass
   hand-off views of both revisions      12:23 - 12:25 GDS, LEF, Liberty at SS, TT and FF, netlist,
                                                       SPEF and the SDC of each mode, in
                                                       ``build/views/base`` and ``build/views/eco``
   ===================================== ============= ================================================

The base and ECO layouts came out with the same DEF checksums as the r29 and
r30 databases, at 8 threads, so the two revisions signed off here are the
ones that r29 and r31 describe.

Base revision
-------------

``SIGNOFF PASS palmas_toe: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults``. The record check judged 18 of 18 figures within 2%
of r29's, and every figure equals r29's. Setup +24.2 ps at SS, hold +5.0 ps at
FF in both modes, port registers 27.2 ps from their clock's mean arrival
(limit 43.5 ps), clock slew 33.2 ps, power of the sustained run 158.2 mW, static
drop 1.19% on VDD and 1.04% on VSS, 0 DRC markers in the judged rules and 0
router violations, coverage 99.7% of lines and 99.2% of branches, mutants 27
of 30 and 19 of 20 in control logic. The own scripts passed: scan shift
through all 16 chains (20,958 flops, no mismatch), the four-state run of the
synthesized and the routed netlist, the SLVT share (10.09%) and the cells as
placed (93,835); the port register check found none beyond its allowance
(core_clk worst +26.6 ps at SS against 43.5 ps).

ECO revision
------------

``SIGNOFF PASS palmas_toe_eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``. The lock check passed, and the record check judged 19 of 19
figures within 2% of r31's; every figure equals r31's. Setup +17.3 ps at SS,
hold +5.0 ps at FF in both modes, 0.202% changed in the configuration's count,
no change of logic, pins, pin order, outline or the M8 and M9 grid against the
base, power of the sustained run 161.3 mW at 0.840 ns, static drop 1.23% on
VDD and 1.08% on VSS, 0 DRC markers and 0 router violations, coverage and
mutants as the base's. The own scripts passed on the ECO revision's netlist
and DEF (10.17% SLVT, 93,835 cells as placed, scan and four-state runs), and
no port register is beyond its allowance (core_clk +26.6 ps at SS against
42.0 ps).

The views of each revision were written from its final routed database, each
timing view in a session of its own with only that corner's libraries. The
clock-to-output of ``dsc_tvalid`` at its smallest load reads 479 ps in the SS
view and 273 ps in the FF view of both revisions.

Hold into the SRAM inputs
-------------------------

``make sram-hold SIGNOFF_OUT=build/signoff/release`` in the clone set the
flow's hold at FF of every SRAM input (its own extraction) beside sign-off's
timing tables of the base's release run, and beside the flow's timing on
sign-off's parasitics (last column). The twenty worst by sign-off:

::

   SRAM inputs 1736; sign-off worst 5.0 ps, flow worst 9.8 ps; flow minus sign-off: largest 9.5 ps, median 2.6 ps
   within 30 ps of met in the flow: 422 inputs, flow minus sign-off largest 6.0 ps, median 3.5 ps
   pin                                                      mode  sign-off     flow      gap flow, s-o RC
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[56]      func       5.0      9.8      4.8          5.0
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[35]      func       5.2      9.9      4.8          5.2
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[36]      func       5.8     10.9      5.1          5.9
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[54]      func       6.0     10.1      4.1          6.0
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[49]      func       6.5     11.0      4.5          6.6
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[34]      func       6.6     10.8      4.2          6.6
   u_flow_lookup.g_way[1].u_key_addr.u_macro/wd_in[56]      func       6.8     12.2      5.4          7.3
   u_flow_lookup.g_way[1].u_key_addr.u_macro/wd_in[54]      func       7.0     11.6      4.7          7.5
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[73]      func       7.3     11.2      4.0          7.2
   u_flow_lookup.g_way[1].u_key_addr.u_macro/wd_in[69]      func       7.5     12.2      4.7          7.9
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[107]     func       7.6     11.4      3.8          7.5
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[57]      func       7.6     11.9      4.3          7.5
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[78]      func       7.6     11.7      4.1          7.7
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[76]      func       7.7     11.9      4.1          7.7
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[65]      func       7.8     11.9      4.1          7.7
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[39]      func       7.9     12.6      4.8          7.9
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[72]      func       7.9     11.5      3.6          7.7
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[87]      func       7.9     12.6      4.7          7.8
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[102]     func       7.9     11.8      4.0          7.8
   u_flow_lookup.g_way[0].u_key_addr.u_macro/wd_in[38]      func       8.0     12.3      4.3          8.0

The flow's timing on sign-off's parasitics matches sign-off's figure within
0.5 ps, so the gap between the two columns is the extraction's, not the
timing's. At the SRAM inputs that the flow sees within 30 ps of met, its
extraction reads at most 6.0 ps more slack than sign-off's (median 3.5 ps),
under the flow's 8 ps hold margin; the largest gap, 9.5 ps, is on an end with
over 170 ps of slack. Sign-off misses nowhere, so the flow is unchanged
(DR-28). The same make target on the ECO revision (``FLOW_BUILD=build/eco``,
``SIGNOFF_OUT=build/signoff/eco_release``) gives the same twenty ends and
figures, with 424 inputs within 30 ps of met and again at most 6.0 ps.

Hold buffers by cause
---------------------

``make hold-classes`` and ``make hold-ports`` on the base in the clone:

::

   hold buffers on the final database: 886
   class                   buffers   area um2     pins     SS     FF     skew ps     hold ps    slack ps
   SRAM input                    2       0.15        2      0      2       -10.7        50.0        26.9
   cfg_clk to core_clk          31       2.61       31      0     31       -35.4         5.3        23.9
   from input port             720      60.22      328      0    328      -197.6         5.5        15.8
   inside core_clk              10       0.79        7      0      7       -46.7         5.8        20.7
   scan input                  123       9.20      115      0    115       -34.6         8.0        20.2
   skew, hold and slack: means over the delayed pins, of the worst hold path to each at the corner that binds it (SS, FF)
   cells without fill and taps: 93855, 32021.9 um2 (macros included)
   leakage at SS: 3.500 mW
   
   hold from the input ports at FF on the final database
   interface        pins  buffers   slack ps   minimum ps
   MAC stream        291      677       16.5         20.0
   host ready          2        0       23.5          0.0
   AXI4-Lite          65       10       12.2          0.0   no register behind: axil_awaddr[1] axil_awaddr[0] axil_araddr[1] axil_araddr[0]
   fbus_in           288       24        9.6          0.0
   scan and test      18       13       28.9         28.2
   hold buffers on the worst hold path of each input: 724
   slack: worst hold slack from the interface's inputs, closed against a minimum input delay of 0 at the clock's
   mean arrival; minimum: the guaranteed minimum input delay that would leave every input's worst hold path
   met without its hold buffers

Of the 886 hold buffers, 720 delay paths from input ports, 2 SRAM inputs, and
164 other ends (123 scan inputs, 31 cfg_clk to core_clk, 10 inside core_clk).
Every input is closed against a minimum input delay of 0 at the clock's mean
arrival. A guaranteed minimum of 20 ps on the MAC stream would leave the worst
hold path of each of its 291 inputs met without its hold buffers (DR-29); the
integration notes give the table.

Worst paths
-----------

Base revision:

::

   palmas_toe, release: SIGNOFF PASS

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

ECO revision:

::

   palmas_toe_eco, eco_release: SIGNOFF PASS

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

The base's whole run did not judge the lock, because the clone had no lock
folder beside it when the call started; the lock check was run alone on the
same clone and passed, and the ECO revision's run judged it. Nothing else was
skipped: both runs applied the release bars with every check that applies to
the block.
