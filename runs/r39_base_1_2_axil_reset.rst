r39: base 1.2 with the AXI4-Lite reset mend, sign-off failing on hold and port buffers
=======================================================================================

The AXI4-Lite slave took a core-bound transfer at the core_clk edge at which
the core enters reset (E) or one or two edges after it, and answered it
SLVERR: its readies are registered from ``core_ready``, which falls only at
E. The core reset unit bench (``make unit-core-reset``, d4ba3f9 and 0cc60c9)
fails on 136c712 in 18 of its first 320 scenarios and, in its later run
``split``, in 48 of 192 on the first mend's ``cfg_regs.sv``::

   ERROR d=1, E on a cfg edge: read 0x114 offered at E+0, taken at E+0 (L-274),
         response SLVERR set at E+6; taken while the core was not ready
   ERROR d=2, E between cfg edges: read 0x118 offered at E+1, taken at E+1 (L-273),
         response SLVERR set at E+7; taken while the core was not ready

Why the readies cannot simply follow the core's synchronized reset
-----------------------------------------------------------------

The core's reset synchronizer gives the reset after the second core_clk edge
with ``core_rst_n`` low. When E falls on a cfg_clk edge, a ready that is to
be low there can only fall after that second edge, half a cfg_clk cycle before
the ready is sampled, and the 45% output budget leaves 62 ps of that half
cycle. Gated from the core's own second stage on the core tree, the readies
missed by 107 ps at SS; clocked early on core_clk, the same flop launches at
the edges that cfg_clk shares too, where the output's hold binds, and the two
left no common window. A cfg_clk flop on the falling edge launches only half
way through a cfg_clk cycle, so it can be clocked early without a hold
relation at the port; but fed from the core's first stage it made that stage
feed three flops, which sign-off's crossings check refuses::

   fail reset/core_rst_n: core_rst_n to u_core_reset.stage1_n: stage 1 of 2
   (u_core_reset.stage1_n) must feed one flip-flop of its own clock and nothing
   else, and feeds u_core_axil_reset.stage2_fall_n, u_core_axil_reset.stage2_rise_n,
   u_core_reset.stage2_n

The mend (cc359fc, 1cf76b3) gives the slave two synchronizers of its own on
cfg_clk, one from each edge (``palmas_reset_port``), whose AND falls after
the same core_clk edge as the core's in either phase, and gates each ready
with it unless a cfg register's address was seen at the last edge. The
falling-edge second stage is clocked from the cfg_clk pin ahead of the tree,
and the core's first stage from the core_clk pin, so that it samples the pin
230 to 260 ps (SS) before the slave's first stages and the slave never sees a
core reset later than the core (9eceaa2, 0a27410). The crossings check then
passes, and the readies' setup from the falling-edge flop is +182 ps at SS.

Partial runs on the way
-----------------------

A timing run on the layout before 0a27410 failed the clocks check. The
falling-edge flop was not yet listed as clocked apart, and the core_clk pin's
net reached the core's first stage's buffer 130 um away (23 fF, 102 ps of
slew), which made the descriptor port's registers late::

   fail port_skew/func/SS/core_clk: 0.045226 ns (at most 0.043475),
        u_egress.u_dsc.out_data[3]$_DFFE_PP_/CLK at 0.394, mean 0.3487; 15 of 755 port registers over
   fail port_skew/shift/SS/core_clk: 0.26459 ns (at most 0.25),
        u_core_reset.stage1_n$_DFF_P_/CLK at 0.08414, mean 0.3487; 1 of 2763 port registers over

0a27410 puts both buffers at their pins and the core's first stage beside its
pin, gives a tree net with SRAM clock buffers a BUFx12f driver at least (a
BUFx4f with two of them had 75 ps of slew over the descriptor registers), and
lists the first stage as clocked apart. A review of the change found that the
data of a CMD write whose address was taken before the reset was still taken
in the window (DR-35, mended in 1cf76b3 and covered by the run ``split``) and
that the offset entries needed a wildcard (DR-36).

This run
--------

``make signoff`` at 635a853 in a separate checkout built the base and ran its
whole sign-off with ``--record``. Every check passed but two::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 26 ports meet logic with no buffer or pad between:
         fbus_in[12], fbus_in[15], fbus_in[17], fbus_in[19], fbus_in[21] and 21 more
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.001714 ns (at least 0), u_flow_lookup.key_wdata_address[17]$_DFF_P_/QN
         to u_flow_lookup.g_way[3].u_key_addr.u_macro/wd_in[17]; 3 of 43772 endpoints miss

Setup passed at SS. The ECO rounds built beside it on this base stopped at
-17.2 ps (round 1) and -12.1 ps (round 2) at 0.840 ns, and the run was
stopped in round 3, since the base was to change.

Causes and fixes (96bd4a1):

- Global placement's repair had left plain buffers on 49 input nets, so
  ``buffer_ports`` passed those ports, and setup repair at placement then
  removed 33 of them on ``fbus_in``. The placement stage now removes such
  buffers before ``buffer_ports``, which then buffers all 663 inputs; all 288
  ``fbus_in`` ports keep their buffer to the final layout.
- Sign-off's extraction read 9.8 ps less hold slack than the flow's at that
  SRAM input, against the flow's margin of 8 ps (r32: up to 9.5 ps on ends
  with more slack). The hold repairs now add 6 ps of hold uncertainty at the
  SRAMs' clock pins, so their inputs are repaired to 14 ps past met.

The records and the checks' excerpts of this run are these lines only: its
build folder was emptied for the next run.
