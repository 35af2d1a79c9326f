r33: base 1.2, RTL freeze 1.1 with spare cells
==============================================

``make gds`` built the base of release 1.2 from RTL freeze 1.1 (0c16dd1) with
the flow of commit badd5fc: synthesis keeps the credit check's length operand
(``u_ctx_engine.payload_length``) as sixteen nets, the global placement marks
their drivers dont_touch, a new stage after global placement puts the spare
cells in (``flow/spares.tcl``), the scan stitch and restitch skip the spare
flops, and the routed repair takes up to three rounds. ``make signoff-base``
then ran the whole sign-off with ``--record`` at ``-j 4``, the project's own
scripts and the port register check. The layout was built again later from the
same inputs and came out equal to the one signed off (the DEF that sign-off
imported, written again from the rebuilt DEF, is byte-equal).

Sign-off ended ``SIGNOFF FAIL palmas_toe (not signed off): 27 passed; failed:
clocks``. The run took 85 minutes. Every other check passed, the own scripts
passed, and the port register check failed on the same registers as sign-off.

Spare cells
-----------

::

   spares: 335 groups (87 dense points, 22 points without room), pitch 16.20 um,
   mean utilization 0.365; cluster at 197.4 42.9 um beside 40 credit registers
   check_floorplan: spares in 335 grid groups and one cluster, 5061 cells
   check_floorplan: spare groups within 25 um of a cell: worst 3 (_082681_ at
   211.5, 91.3), mean 7.9 over 90250 cells, 968 cells over macros left out
   check_scan: spare flops 335, clock tied, in no chain

The grid has 248 groups at its points (lines on all four core edges, points
over a macro moved to a row within 8.1 um or dropped) and 87 more at the
centres of squares a quarter denser than the mean. The cluster sits beside the
context way 3 column, at the centre of the update stage's old and new credit
registers. ``runs/layout_spares_r33.png`` (``make image-spares``) shows them.

.. table:: Base 1.2 against release 1.1 (r29), sign-off's figures

   ================================== ============ =================
   Figure                             r29 (1.1)    r33 (base 1.2)
   ================================== ============ =================
   synthesized cells                  79,685       79,312
   cells as placed                    93,835       99,535
   of them spare cells                none         5,061
   cells as placed without spares     93,835       94,474
   standard-cell area                 15,168 um2   15,722 um2
   utilization (cells, taps, macros)  \-           56.2%
   SLVT share                         10.09%       12.72%
   hold buffers                       886          1,437
   setup at SS                        +24.2 ps     +1.6 ps
   hold at FF, both modes             +5.0 ps      +2.3 ps
   port registers from mean, SS       27.2 ps      55.4 ps (limit 43.5)
   power of the sustained run         158.2 mW     157.8 mW
   static drop, VDD                   1.19%        1.12%
   coverage, lines and branches       99.7%, 99.2% 99.7%, 99.2%
   mutants caught                     27/30, 19/20 27/30, 19/20
   DRC markers, router violations     0, 0         0, 0
   ================================== ============ =================

Sign-off's placement figures include the spare cells. r29's record gives no
utilization, so that cell is empty. Their area and leakage
come from ``make area-report`` on this layout and run, whose table has a row of
its own for them (section Spare cells as placed of the specification).

What failed
-----------

``clocks`` failed on the registers of port paths::

   fail port_skew/func/SS/core_clk: 0.055435 ns (at most 0.043475),
     u_egress.u_dsc.out_data[6]$_DFFE_PP_/CLK at 0.3565, mean 0.301;
     52 of 756 port registers over
   fail port_skew/func/TT/core_clk: 0.046543 ns (at most 0.043475),
     u_flow_lookup.compare_key[152]$_DFFE_PP_/CLK at 0.2738, mean 0.2273;
     3 of 756 port registers over

The 52 registers at SS are the descriptor port's output register
(``u_egress.u_dsc.out_data`` and ``held``) and a few reassembly registers, all
about 48 ps late. Their branch of the tree leaves the root westward and comes
back east across the macro field: ``clkbuf_leaf_3_core_clk`` (71.3 ps) sits
over the reassembly columns and drives ``clkbuf_4_16_0_core_clk``, a BUFx6f
with 46.9 fF and 107 ps of slew on a 157 um net. The tree was balanced on
estimated wires, and the routed ones made this branch late. The flow's own
port register check reads +58.6 ps at SS (allowance 43.5 ps) and fails too.
Without spares, or without the operand's dont_touch, the same flow at six and
four threads gave +34.0 and +37.8 ps (r34), so the branch follows where the
tree builder happens to cluster the east edge, not the spares.

A first repair was tried in a scratch copy of the flow, not landed: after the
tree, each port register beyond 80% of its allowance at SS had the slowest
buffer on its clock path upsized to BUFx16f (six buffers). The descriptor
port's registers came back within the allowance, but after routing the flow's
check put ``u_flow_lookup.compare_key[152]`` 51.7 ps late at SS and 45.8 ps at
FF, five registers beyond. Its branch runs through two buffers of fanout one
(``clkbuf_4_17_0_core_clk`` and ``clkbuf_6_29_0_core_clk``, 36.6 and 31.2 ps)
that the tree builder added to balance it, which no upsizing removes. Setup
came out at +1.8 ps in the flow. A second try also took out such a buffer of
fanout one where a late port register's path had one (two taken out, one
upsized): the routed layout then put the descriptor port's registers 57.7 ps
late at SS again, eight beyond. A tree whose late branches are found only after
routing needs its port registers balanced on the routed clock nets, which is
left for the next layout.

Setup at SS is +1.6 ps, against +24.2 ps in r29. The worst path runs from the
request queue into the hash's sum register, with one step of 118.6 ps behind a
net that crosses two key macro columns between the lookup channels (r34 has
the cause). Hold at FF is +2.3 ps at a MAC stream input, within the flow's 8 ps
margin for the extraction gap.

The credit bypass tried on this layout
--------------------------------------

``eco/metal.tcl`` made the credit bypass on a copy of this layout
(``build/metal_test``): 17 spares taken (16 AND2 and NAND2 of the cluster and of
group 078, and the cluster's first BUFx4), 38 nets routed again with no router
violation, and the equivalence checker proved its netlist equal to the patched
RTL. Sign-off's extraction of the copy, set against that of
this layout at 0.840 ns, gives the ends that the bypass slows, committed as
``eco/credit_bypass_ends.txt`` (``eco/credit_ends.tcl`` and
``eco/credit_ends.py``)::

   u_ctx_engine.write_valid$_DFFE_PP_/D      29.2 ps slower, +38.0 to +8.8 ps
   u_ctx_engine.write_word[22]$_DFFE_PP_/D   26.4 ps slower, +55.8 to +29.4 ps
   u_ctx_engine.write_word[31]$_DFFE_PP_/D   25.8 ps slower, +41.0 to +15.2 ps
   u_ctx_engine.write_word[27]$_DFFE_PP_/D   25.6 ps slower, +38.3 to +12.7 ps
   u_ctx_engine.dsc[109]$_DFFE_PP_/D         24.7 ps slower, +74.2 to +49.5 ps

Twelve ends are slowed by 1 ps or more. The ECO rounds of 1.2 take the list.

Worst paths
-----------

``python3 scripts/worst_paths.py build/signoff/full``::

   func, setup at SS: slack 1.6 ps (MET), group core_clk
     from u_flow_lookup.queue_read[0]$_DFFE_PP_
     to   u_flow_lookup.u_hash.sum[7]$_DFF_P_
     arrival 1110.9 = launch clock 382.0 + data 728.9 in 20 stages
     required 1112.4 = edge core_clk 869.5 + capture clock 279.4 + uncertainty -25.0 + CRPR 17.2 + setup -28.6
     largest steps (ps):
       118.6  _132636_/Y (OA331x1_ASAP7_75t_SL)
        56.0  _138298_/SN (FAx1_ASAP7_75t_SL)
   func, hold at FF: slack 2.3 ps (MET), group core_clk
     from mac_tdata[199] (input port clocked by core_clk)
     to   u_rx_ingress.beat[238]$_DFF_P_
   shift, setup at SS: slack 2451.7 ps (MET)
   shift, hold at FF: slack 2.3 ps (MET), the same path as in func

Not checked
-----------

The run wrote its figures to ``runs/signoff.csv``. Since it failed, that file
was not committed and still holds release 1.1's figures, so no record check
has compared base 1.2 with anything. The lock, the scan shift through all 16
chains, the four-state runs and the Vt and placement checks passed.
