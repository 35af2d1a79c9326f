r21: hold buffers by class, and their causes
============================================

r19 held 5,972 hold buffers, 5.5% of its cells. ``make hold-classes``
follows each hold buffer forward to the pins it delays and sorts it by the
worst hold path to that pin: into an SRAM, into a scan input, from an input
port, or between registers of one clock or of two. For each class it gives
the buffers, their area, the pins, and the means over those pins of the clock
skew, the library hold time and the slack left. The skew is the timer's: the
launch clock's arrival less the capture clock's, less the 8 ps of hold
uncertainty, plus the reconvergence credit, so a negative figure costs hold.
For input ports it counts from the input delay's reference and says nothing.
FF binds every class in both runs.

.. table:: Hold buffers by class (flow timing on the flow's extraction)

   ===================== ======= ====== ========== ======= ======== ========= =======
   Class                 r19     r21    Pins r21   Skew    Hold     Slack     Slack
                                                   r21     time     r19       r21
   ===================== ======= ====== ========== ======= ======== ========= =======
   into an SRAM          2,018   556    471        -20.9   50.0     +48.1     +41.4
   inside core_clk       2,232   11     9          -49.3   6.1      +31.9     +24.5
   cfg_clk to core_clk   423     2      1          -55.0   5.3      +39.2     +35.2
   core_clk to cfg_clk   26      0      0          \-      \-       +37.7     \-
   inside cfg_clk        6       0      0          \-      \-       +66.4     \-
   from an input port    939     768    294        \-      6.1      +27.9     +15.5
   into a scan input     327     57     44         -49.3   8.1      +26.8     +19.5
   several classes       1       0      0          \-      \-       \-        \-
   total                 5,972   1,394
   ===================== ======= ====== ========== ======= ======== ========= =======

Skew, hold time and slack are in ps. Slack is the mean, over the delayed pins,
of the hold slack that the buffers leave, which shows how far they overshoot.

Causes and fixes
----------------

The largest cause was the repair itself. The router's hold repair pads ends
that already meet the margin, unless told not to, and the flow repaired hold
three times: at 0 ps after the tree on placement parasitics, then at 8 ps and
4 ps on global routes. In r19 the last pass found no violation and still
added 540 buffers, and the one before found 101 violating ends and added
2,512. The mean slack of +32 ps left inside core_clk is that padding. The flow
now repairs hold only on global routes and after routing, pads only the ends
that miss the margin (a setting in ``tools/``), and aims 5 ps past met. The
5 ps is measured: ``make extraction-compare`` times r19 on the flow's
extraction and on sign-off's, endpoint by endpoint. At the 2,614 endpoints
within 30 ps of a hold miss, sign-off read between 4.7 ps less and 2.5 ps
more slack than the flow (median 0.4 ps less), and its worst hold was 8.4 ps
against the flow's 8.5. The extra margin is therefore kept at the one place
where the two extractions were seen to differ, the hold of near-critical
register inputs, and nowhere else.

SRAM inputs have a library hold time of 50 ps (typical view only), and in r19
each SRAM was clocked 4 to 25 ps after the registers around its pins at SS,
through a buffer of its own on the net that fed the nearest register leaf.
Their input paths had at least 156 ps of setup slack at SS, and their read
data starts the key compare. The SRAM's buffer now hangs on the net three tree
stages above that leaf, which clocks the SRAMs 5 to 36 ps before the
registers' mean at SS at the tree stage, and leaves 471 pins with buffers.
Against the register that drives it, the SRAM of the block's worst hold path
is only about 2 ps ahead (DR-19).

cfg_clk was balanced to core_clk at SS and came out 11.3 ps early at FF, where
hold binds, because its smaller tree scales differently between corners. It
is now balanced at FF (2.2 ps left there, 12.0 ps late at SS, where the
cfg_clk to core_clk paths have room). Two buffers remain on that class.

Input ports keep 768 buffers on 294 pins. The budget lets data change at the
clock's mean arrival (a minimum input delay of 0), while the port register may
be clocked up to 30 ps after the mean, and the 5% derate on the 207 ps of
insertion at FF adds about 10 ps on each side, with no common path to credit
against a port. The 8 ps of uncertainty and the flop's 6 ps of hold time come
on top. No change of the tree removes that, and a shorter tree would only
scale the derate's share.

The scan inputs keep 57 buffers, where the chains change clock leaf (1,296
places), since r17 already orders each chain by leaf.

Before and after
----------------

.. table:: r19 against r21, at 0.8695 ns (flow figures, SS and FF)

   ============================== =========== ===========
   Figure                         r19         r21
   ============================== =========== ===========
   hold buffers                   5,972       1,394
   standard cells, final          108,950     104,302
   standard-cell area (um2)       16,691      16,352
   leakage at SS, macros incl.    4.04 mW     4.21 mW
   SLVT share                     15.2%       18.3%
   WNS (SS)                       +17.6 ps    +20.3 ps
   hold (FF)                      +8.5 ps     +5.1 ps
   WNS timed at 0.840 ns          -11.9 ps    -9.3 ps
   TNS timed at 0.840 ns          -43 ps      -77 ps
   ============================== =========== ===========

Sign-off's slack, electrical, clocks and power checks ran on r21's database
(``--only``, not a whole run): every one of the 36 slack items passed, with
setup +29.2 ps at SS in the functional mode and hold +3.2 ps at FF in both
modes, against +22.9 ps and +8.4 ps in r20. ``make extraction-compare`` on
r21 read sign-off's hold up to 7.5 ps below the flow's at 32 of the 2,820
endpoints within 30 ps of a miss (median 0.5 ps below), so the 5 ps margin
leaves those endpoints with less than the flow shows, though all of them
meet. Raising it would take hold buffers back where the flow's extraction is
the one that errs, so it stays at 5 ps, and the routed hold repairs of the
timing ECO run on sign-off's own parasitics.

Leakage rose by 4% although the cells fell by 4%. r19's hold repair on global
routes had swapped about 4,000 SLVT cells back to slower ones to add delay,
and without that padding they stay SLVT. The share stays well within the 32%
limit.

Variants tried on r19's placement, each run from the tree to the routed ECO
on 8 threads: hold repair as before but at 0 ps (5,447 buffers); no repair
after the tree (5,507); the padding switched off at 5 ps (1,747, SRAMs one
stage ahead); SRAMs two stages ahead (1,394, this run); and the scan chains
started and ended at their pins' positions (1,490), which moved the farthest
chain end from 340 to 339 um and was dropped (below).

Scan chain ends
---------------

The scan pins lie together on the north edge, east of the fabric bus, between
x = 210 and 268 um. The 14 core_clk chains each take a slice of the die from
west to east, and under the macro field their flops stand only in the
channels and the south band. ``make scan-ends`` gives the distance from each
pin to the flop at that end of its chain: up to 340 um in r21, 21.7 um at
the least. Ordering the chains from their pins' positions changed those ends
by a few um, since the distance is set by where the flops of a slice can
stand, not by the order. The shift-mode figures show that it does not matter
at 200 MHz: the scan ports' worst setup at SS is +3,662 ps from scan_in and
+3,667 ps to scan_out, of a 5,000 ps period, and their hold at FF +62 ps and
+91 ps. The ends are left as they are.
