r36: base 1.2 with the two RTL mends, and the SRAM clock feeds spread
======================================================================

``make signoff`` at commit b12dfba built the base of release 1.2 from the RTL
of RTL freeze 1.1 with two mends (dd828ba): the reassembly timeout is held
while any fragment that the context absorbed is between its check and its
commit, and STATUS bit 1 is also high while ``flow_cmd`` still runs a command.
The flow differs from r33's in one step of the clock tree stage (a7c3767). The
whole sign-off ran with ``--record`` at ``-j 4`` in a separate checkout with
the lock beside it; the own scripts and the port register check ran on the
same build. The layout was made twice from the same inputs, in the working
folder and in that checkout, and the two final DEFs are byte-equal.

Sign-off ended ``SIGNOFF PASS palmas_toe: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The run took 50 minutes. The own
scripts passed (``checks: 0 of 4 failed``) and so did the port register check.
``runs/r36_signoff.txt`` holds the check lines and the figures line.

Port registers
--------------

r33 failed sign-off's clocks check alone: 52 output registers of the
descriptor port came 48 to 58 ps after the mean arrival at SS, against 43.5.
Their clock path showed the cause::

   14   81.1  100.5   52.7  236.5 ^ clkbuf_leaf_23_core_clk/Y (BUFx12f_ASAP7_75t_L)
    3   19.8   32.4   69.3  305.8 ^ clkbuf_5_8_0_core_clk/Y (BUFx12f_ASAP7_75t_L)

The clock tree stage hangs each SRAM's clock buffer on the net two tree
stages above the nearest register leaf. Nine of the twenty chose the same net,
which then carried 81 fF over 130 um of the key columns, with 100 ps of slew,
and every register below it, the descriptor port's among them, came out about
30 ps late. The stage now gives a feed net at most two SRAM buffers, and takes
the next nearest leaf's feed for the rest. The SRAMs' clocks move 7 to 60 ps
ahead of the mean register arrival at SS (r33: 56 ps ahead to 3 ps behind),
which their inputs' setup slack of over 150 ps allows. The same RTL without
the fix gave +48.4 ps at SS in the port register check (30 registers over) and
-0.02 ps of setup on the flow's own extraction; with it, +27.5 ps and +0.62 ps.

::

   clocks  port_skew/func/SS/core_clk  0.026697 ns (at most 0.043475),
           u_egress.u_dsc.out_data[118]$_DFFE_PP_/CLK at 0.3491, mean 0.3224;
           0 of 756 port registers over

The project's port register check reads +27.5 ps at SS and +18.4 ps at FF on
the flow's own extraction.

Worst paths
-----------

::

   func, setup at SS: +9.8 ps, group core_clk
     from u_flow_lookup.queue_read[1]$_DFFE_PP_
     to   u_flow_lookup.res[21]$_DFFE_PP_
   func, hold at FF: +3.4 ps, group core_clk
     from u_flow_lookup.key_wdata_address[99]$_DFF_P_
     to   u_flow_lookup.g_way[2].u_key_addr.u_macro
   shift, hold at FF: +3.4 ps, group core_clk (the same path)

.. table:: Base 1.2 before and after, sign-off's figures

   ================================== ============ ================
   Figure                             r33          r36
   ================================== ============ ================
   RTL                                0c16dd1      dd828ba
   synthesized cells                  79,312       79,638
   cells as placed                    99,535       99,791
   spare groups (of them dense)       335 (87)     339 (91)
   spare cells                        5,061        5,121
   cells as placed without spares     94,474       94,670
   standard-cell area                 15,722 um2   15,828 um2
   SLVT share                         12.72%       11.96%
   setup at SS                        +1.6 ps      +9.8 ps
   hold at FF, both modes             +2.3 ps      +3.4 ps
   port registers from mean, SS       55.4 ps      26.7 ps (limit 43.5)
   power of the sustained run         157.8 mW     158.8 mW
   static drop, VDD and VSS           1.12%, \-    1.34%, 0.89%
   coverage, lines and branches       99.7%, 99.2% 99.7%, 99.2%
   mutants caught                     27/30, 19/20 27/30, 19/20
   DRC markers, router violations     0, 0         0, 0
   verdict                            FAIL: clocks PASS, 28 checks
   ================================== ============ ================

The bench check ran the locked bench's twelve runs with the new section of
``reset_cfg`` (cfg resets while a REMOVE waits for a frame's update), which
fails on the RTL before the STATUS mend. The reassembly mend's test is a run
of the reassembly unit bench (``verdict_timeout``), which sign-off does not
run; ``make unit-reasm`` passed all 60 runs on this RTL.

The changed netlist moved the global placement, so the spare stage placed
four more dense groups and the cluster 14 um further east (at 210.6, 46.7 um,
beside the same 40 credit registers). The floorplan check passed on them::

   check_floorplan: spares in 339 grid groups and one cluster, 5121 cells
   check_floorplan: spare groups within 25 um of a cell: worst 3 (_083316_ at
   211.0, 124.6), mean 8.2 over 90814 cells, 1012 cells over macros left out

Not done here: the interface manual's corrections landed after this run's
commit (0c059a2, 80b57de) and change only the manuals. Leakage of the spare cells was not measured again.
