r34: ECO rounds of 1.2 to 0.840 ns, which miss
===============================================

``make eco-final`` ran the ECO rounds on the routed base 1.2 of r33 at
0.840 ns, with the twelve ends of ``eco/credit_bypass_ends.txt`` held to the
credit bypass's delay (DR-31). Each round is timed on sign-off's extraction of
the round before. No round met. The rounds stop on paths that no sizing
speeds, and three ways of repairing them gained nothing, so ECO 1.2 misses
0.840 ns by 27.5 ps and stays open with that figure. Round 1, the best, is
the ECO revision's database for the metal revision and the records
(``ECO_ACCEPT_MISS=1``, ``ECO_ROUNDS=1``).

.. table:: Rounds at 0.840 ns, on sign-off's extraction

   ===== ========= ========= ========= ======= ======== ====== ===========
   Round Setup SS  TNS SS    Hold FF   Changed Share    SLVT   Equivalence
   ===== ========= ========= ========= ======= ======== ====== ===========
   0     -28.0 ps  -900.6 ps +3.5 ps   0       0        12.72% \-
   1     -27.5 ps  -763.0 ps +3.9 ps   12      0.012%   12.72% RTL and base
   ===== ========= ========= ========= ======= ======== ====== ===========

Round 1 resized 11 cells and moved 5, and its netlist was proved equal to the
RTL and, register by register, to the base's netlist (both proofs
passed). Release 1.1's base missed by 7.2 ps and its round 1
reached +17.0 ps (r30).

Three repairs
-------------

1. The rounds as in 1.1, threshold swaps and sizing, then buffers where those
   leave a miss. The repair resized 9 cells in its first step, 2 in its
   second, and then stopped at -27.28 ps on its own estimate with 60 ends
   failing, reporting that further steps gained less than they cost, though
   the core had room.
2. The repair told that area counts for little in an ECO (the layout hooks'
   price of period against area raised from 1.2 to 20, in the range the
   router's repair gives for a core with room). The same 11 cells and the
   same -27.28 ps.
3. A third pass with every kind of setup move but the ones that change logic
   (cell moves along late paths and small changes of the clock tree, which a
   fixed sequence of moves turns off), and unchanged cells held where they
   stand. It changed nothing.

A fourth attempt repaired the base 30 ps past met at 0.8695 ns in placement,
clock tree and global routing (instead of 10 ps), so that the rounds would
start within reach. Setup read +40.1 ps after placement and +28.0 ps after the
tree, but after detailed routing -205.4 ps with four slew misses that three
rounds of routed repair left (worst 539 ps at a repair buffer), because the
extra buffers and larger cells crowd the routes over the macro field further.
It was not taken.

Cause
-----

The failing ends are lookup paths whose nets cross the macro field between the
two lookup channels. In the base, ``rebuffer33381`` at (140.1, 138.8) in the
way 0 and 1 channel drives ``_132636_`` at (177.8, 139.1) in the way 2 and 3
channel, 38 um away across the key macro columns of ways 1 and 2. The routed
net carries 40.8 fF and the gate behind it takes 118.6 ps. Over the macros
only M5 to M7 carry signals, and horizontal wires use M6. Counting the routed
M6 over the field (x 61.9 to 207.6 um) in bands of 2 um, the bands from
y = 90 to 150 um hold 16 to 24 tracks' worth of wire across the whole field,
half to three quarters of the 31 tracks that a 2 um band holds at M6's 64 nm
pitch before the grid's via stacks between M5 and M8 take their share, against
7 to 10 in the bands above 170 um. Nets there detour in detailed routing where
global routing took them straight. The global router itself puts its tightest
area over the way 3 key column at (198.4, 150.5) um, 122% of what detailed
routing can fill, and 9.2% of the die above 100%. The
ECO's repair estimates a changed net by its placement, so it sees no gain in
buffering a detoured net, and sizing the gates on these paths, already SLVT,
gains nothing. 4,074 nets share that M6 (half of them repair nets, half
synthesized), with no unit or bus in the lead, so this is the traffic between
the west and east bands that the floorplan sends across the field.

The same detours decide the base's other close calls: the core reset's path to
a statistics counter's clock gate enable (``u_flow_cmd.g_counter[N].u_gate``)
crossed the field with 174 ps on one net in some layouts, and the descriptor
port's clock branch of r33 came out late.

Variants of the base
--------------------

To see whether the spare cells cause the loss against r29, the base flow ran in
scratch work trees with one change each. The figures are the flow's own at
0.8695 ns after routing; runs at other thread counts are not exact repeats of
the committed flow.

.. table:: The base flow with one change, setup at SS and port registers

   ============================================ ======= ========= =============
   Flow                                         Threads Setup SS  Port regs, SS
   ============================================ ======= ========= =============
   release 1.1's (d1beb61), as in r29           8       +17.0 ps  \-
   release 1.1's                                6       +17.0 ps  \-
   release 1.1's, synthesis keeping the operand 8       +1.1 ps   \-
   r33's                                        8       -0.3 ps   +58.6 ps
   r33's without the denser groups (248)        6       +4.6 ps   \-
   r33's without spare cells                    6       -16.0 ps  +34.0 ps
   r33's without keeping the operand            4       +4.7 ps   +37.8 ps
   r33's, repair 30 ps past met                 8       -205.4 ps \-
   r33's, routability-driven global placement   8       as r33    \-
   ============================================ ======= ========= =============

Release 1.1's flow gives +17.0 ps at both thread counts, so the runs repeat
across threads. Every change to its netlist or placement lands lower: keeping
the operand's nets in synthesis alone (79,685 to 79,332 cells) gives +1.1 ps,
and the spare cells alone give +4.7 ps. The worst path moves between the hash,
the lookup result and the reset to a counter's clock gate, and the layouts
land within about 20 ps of each other: r29's layout was a good draw among
them, not a margin that the flow keeps. Routability-driven placement left the
placement as it was.

Room for the capture clocks
---------------------------

The failing ends of round 1 sit behind ten clock nets: the hash's sum
registers behind their clock gate, and nine leaves of the lookup's result,
key address and bucket registers. On round 1's layout and sign-off's
extraction, each group's hold slack at FF and the slack of the paths that its
registers launch at SS leave room to clock them later::

   clock net                                       ends  worst SS  hold FF  launched SS
   u_flow_lookup.u_hash.u_sum_gate.u_icg/GCLK      23    -27.5     +39.8    +488.5
   clkbuf_leaf_306_core_clk/Y                      13    -22.3     +42.3    +476.6
   clkbuf_leaf_304_core_clk/Y                       4    -22.0     +46.3    +455.7
   clkbuf_leaf_136_core_clk/Y                       5    -18.4     +24.8    +55.4
   clkbuf_leaf_261_core_clk/Y                       1    -16.2     +44.6    +628.1
   clkbuf_leaf_310_core_clk/Y                       3    -14.8     +47.6    +490.7
   clkbuf_leaf_279_core_clk/Y                       1    -13.1     +30.3    +273.9
   clkbuf_leaf_305_core_clk/Y                       3    -13.0     +36.6    +474.6
   clkbuf_leaf_134_core_clk/Y                       2    -12.3     +33.7    +55.3
   clkbuf_leaf_118_core_clk/Y                       3    -5.9      +41.6    +562.8

A delay of the failing registers' clock pins alone, by their miss and a ps
more, keeps every group's hold above the flow's 8 ps margin but the leaf 136
group's, which keeps about 6 ps at the 19 ps it needs, and every launched path
above 36 ps. That is the fourth repair to try: delay buffers on those pins after the tree, which
the ECO's frozen logic allows. A first try on round 1's database, two BUFx2
stages before the clock pins of each group's failing registers with the new
nets taken without wire, moved setup at SS from -27.5 to -15.9 ps and broke
hold at FF (-24.6 ps), so the delays have to be sized for each group against
its hold, one corner at a time. It was not taken further here, because base
1.2's own miss at the port registers (r33) would remain in every revision
built on it.

Not checked
-----------

ECO 1.2 has a whole sign-off only on round 1 (r35), which fails setup. No
change to the floorplan, the grid over the macros or the routing layers was
tried. These are the next steps: fewer nets across the field (the hash and the
request queue on one side of it), or more room for them (the grid's vias
between M5 and M8 over the key columns).
