Palmas-TOE specification
========================

Palmas-TOE is the receive-path TCP/IP offload slice of one 200GbE port. It
takes the MAC's frames on a 256-bit AXI4-Stream, checks the FCS and the IP and
TCP/UDP checksums, finds each packet's flow in a four-way hashed flow table,
checks and rewrites that flow's receive state, reassembles IPv4 fragments, and
hands payload and a 128-bit completion descriptor to host DMA on two
AXI4-Stream outputs. It is one flat ASAP7 block, ``palmas_toe``, with 20 SRAM
macros.

The behaviour at the ports and registers is specified in the Palmas-TOE
interface manual, and the units and their records in the Palmas-TOE
microarchitecture manual. This manual gives the clocks, modes, floorplan,
power and test plan, and derives the main sizes and margins.

Revisions
---------

Release 1.2 has three revisions, each with a sign-off configuration of its own
that includes the locked limits.

.. table:: Revisions

   ======== =========== =========== ================ ==============================================
   Revision core_clk    Frame rate  Configuration    Reached by
   ======== =========== =========== ================ ==============================================
   base     0.8695 ns   287.5 Mpps  palmas_toe       implementation of the release 1.2 RTL with
                                                     spare cells, signed off at 1.15 GHz
   eco      0.840 ns    297.6 Mpps  palmas_toe_eco   timing ECO rounds on the routed base
   metal    0.840 ns    297.6 Mpps  palmas_toe_metal the credit bypass in metal on the routed ECO
                                                     revision
   ======== =========== =========== ================ ==============================================

The release 1.2 RTL is commit dd828ba: RTL freeze 1.1 (0c16dd1) with two
mends, to the reassembly timeout and to STATUS bit 1 (interface manual,
Reassembly and Registers). The base and ECO revisions are judged on the RTL
and cases that ``design.json`` names. The metal revision's design file,
``designs/palmas_toe_metal.json``, names the release 1.2 RTL with the credit bypass
patch of ``eco/metal`` applied to a copy in the build folder, and the
no_credit case folders in place of the runs that they extend (verification
manual, Runs of the metal revision). Releases 1.0 and 1.1 had the base and ECO
revisions alone, without spare cells.

The block takes one frame every four cycles. A minimum frame of 64 bytes
occupies 84 bytes on the wire (preamble and inter-frame gap included), so
200 Gb/s carries 297.62 Mpps and needs 1.1905 GHz, hence the ECO period of
0.840 ns, which the metal revision keeps. At 1.15 GHz the base revision
carries 287.5 Mpps, which is line rate for frames of 67 bytes and more.

Clocks and modes
----------------

.. table:: Clocks

   ======== ============ ================ ==================================================
   Clock    func period  shift period     Relation
   ======== ============ ================ ==================================================
   core_clk 0.8695 ns    5.0 ns           main clock of the packet path and all 20 macros
   cfg_clk  1.739 ns     5.0 ns           core_clk divided by two outside the block, rising
                                          edges aligned, timed as synchronous with core_clk
   fab_clk  1.000 ns     5.0 ns           asynchronous, clocks only the pass-through stage
   ======== ============ ================ ==================================================

The modes are ``func`` and ``shift``. In ``shift``, scan_en and test_mode are
1 and every clock runs at 5.0 ns from the tester. In ``func`` both are 0.

Paths between core_clk and cfg_clk are timed as synchronous single-cycle paths
of the faster clock. No path crosses between fab_clk and the other clocks in
``func``, so the pass-through stage needs no synchronizer.

The core_clk tree serves the registers and the SRAMs' clock pins. Each SRAM
hangs, behind a buffer of its own, on the tree net three stages above the
register leaf nearest its pins, so it is clocked about two buffer stages ahead
of those registers (5 to 36 ps before the registers' mean at SS at the tree
stage of r21; the SRAM of the block's worst hold path is only about 2 ps ahead
of the register that drives it, DR-19). A tree net takes at most two SRAM
buffers and is driven by a BUFx12f or stronger, so that the registers below it
stay within the port register allowance. Its inputs need 50 ps of hold
and have over 200 ps of setup slack at SS in r21, and its read data starts the key
compare, so the early clock takes hold buffers off the inputs and gives time
to the compare. The cfg_clk tree is balanced at FF, where hold binds, so that
the mean arrival of the cfg_clk registers that exchange paths with core_clk
matches that of the core_clk registers at the other end (DR-18). Those core_clk
registers sit later in the tree than its average register, so release 1.0,
which balanced the two clocks' mean arrivals, left the cfg_clk to core_clk
hold paths +5.3 ps at FF. Hold is repaired on global routes and after routing
only, to 8 ps past met, which is the most that sign-off's extraction read
below the flow's at endpoints near a hold miss (7.5 ps in r21 and in r28),
and at the SRAM inputs to 14 ps past met, where it read up to 9.8 ps below
(r39, before the change). Every input port, clocks aside, gets a buffer of the
placement stage's own, and buffers left on input nets before it are removed
first, so that the later repairs cannot take a port's only buffer away. In
the layout, cfg_rst_n is timed against core_clk as well as cfg_clk, as shift
mode times it, so that its synchronizer's first flop gets the hold repair that
shift mode needs.

Each domain has its own active-low reset, sampled by a two-flop synchronizer
(``palmas_reset_sync``) clocked by its domain. Its assertion and its release
both reach the domain on a clock edge, so every register takes the reset
synchronously and the reset net is timed like any register path. An
asynchronous assertion would reach thousands of synchronous reset inputs
untimed, and registers could leave the reset's first edge in different states.
ASAP7's scan flops have no asynchronous reset, and no register of the block
uses one. In test_mode the synchronizer is bypassed, so that scan controls the
reset. The AXI4-Lite slave also samples ``core_rst_n``, with two synchronizers
on cfg_clk, one from each edge (``palmas_reset_port``), and gates its readies
for core-bound transfers with them, so that they fall after the same core_clk
edge as ``mac_tready``. The one that ends on the falling edge is clocked from
the cfg_clk pin ahead of the tree, because the readies leave half a cfg_clk
cycle after it, and the core's first stage from the core_clk pin, so that the
core never samples the reset later than the slave.

Port budgets
~~~~~~~~~~~~

.. table:: Port timing (func)

   ========= ======== ============================ ===========
   Interface Clock    Outside the block            Left inside
   ========= ======== ============================ ===========
   mac_*     core_clk 35% (304 ps), abutting MAC   565 ps
   pay_*     core_clk 50% (435 ps), DMA across die 435 ps
   dsc_*     core_clk 50% (435 ps)                 435 ps
   axil_*    cfg_clk  45% (783 ps)                 956 ps
   fbus_*    fab_clk  500 ps each way              500 ps
   ========= ======== ============================ ===========

Every port flop therefore sits next to its pin, and mac_* inputs go straight
into the ingress register. Budgets are counted from the mean clock arrival at
the registers. Setup uncertainty is 25 ps and hold uncertainty 8 ps. Timing
uses 5% on-chip variation on cells and nets, and 10% on the macros, whose
Liberty is a typical view only. Every figure that rests on the macros' timing
is an estimate.

Throughput and latency
----------------------

One lookup slot is four cycles, and each frame takes one slot, so one frame
start every four cycles is line rate. The MAC never offers more, and
``mac_tready`` enforces the spacing. The read-check-write loop of a context
takes four cycles, which is the slot. A long frame probes at header time and
updates after its last beat, so a credit return or a reassembled datagram of
the same entry can fall in between. A pending context write is therefore
forwarded to every later reader of its entry.

The descriptor of a frame leaves at most 12 cycles after its last beat. The
64-byte frame sets that limit because its headers end in its last beat. A frame
of one beat that ends one to three cycles after the previous frame waits for
that frame's slot to end, so its descriptor leaves four cycles after the
previous one, up to 13 cycles after its last beat. The
microarchitecture manual gives the cycle budget, which reaches the port in 10
cycles and leaves 2 for timing fixes.

Memories
--------

.. table:: Macro area

   ================ ===== =============== ============
   Macro            Count Size (um)       Area (um2)
   ================ ===== =============== ============
   fakeram_256x128  4     16.72 x 84.0    5,617.9
   fakeram_256x64   16    16.72 x 42.0    11,235.8
   total            20                    16,853.8
   ================ ===== =============== ============

Every pin of a macro is on its left edge on M4, and M1 to M4 are blocked over
it. The macros are single-port. Their clock-to-output is 218 ps and their setup
and hold 50 ps (typical view).

Floorplan
---------

The outline is a rectangle 1.2 wide to 1 high at 50% starting utilization.
With the plan's logic estimate of 8,500 um2, macros and logic take about
25,350 um2, so the core is about 50,700 um2, or 247 by 206 um. The outline is
fixed at RTL freeze from the measured cell area.

The outline was derived from the first RTL freeze candidate, the RTL of
commit 7754211 with four reassembly contexts. Its synthesis gives 88,834 cells
in 29,852 um2, macros included, and the floorplan's own count gives 30,194 um2.
At 50% utilization and 1.2 wide to 1 high that makes the outline below. The
floorplan script holds it fixed, and its log gives the utilization that a
netlist reaches in it. The CI floorplan check fails on any other die.

The review cases DR-12 to DR-17 changed the reset synchronizer and two rules
of the reassembly unit. Release 1.0 froze the RTL at commit 9dd3208, whose
synthesis gives 89,209 cells and whose floorplan counts 30,181 um2, 50.0% of
the outline of the first candidate.

RTL freeze 1.1 reworks the flow hash (microarchitecture manual, Flow hash). Its
synthesis gives 80,024 cells, and the floorplan counts 29,168 um2, macros
included. At 50% utilization and a die 1.2 wide to 1 high, with whole sites and
an even number of rows, ``scripts/outline.py`` gives the 1.1 outline below, 3.2%
smaller than 1.0's. The floorplan script holds it fixed, its log gives the
utilization that a netlist reaches in it, and the CI floorplan check fails on
any other die. The limits hold 1.1's die area as their goal (at most 60,556
um2), so release 1.0's outline no longer meets them, and release 1.0 is signed
off against the limits of its own commit (at most 62,574 um2). A later change to the RTL needs a
reason from a report, a review finding or a failing test, named in its commit
message and its run record.

.. table:: Outline at RTL freeze

   ======= ====== ===================== ==========
   Freeze  Box    Size (um)             Area (um2)
   ======= ====== ===================== ==========
   1.0     core   269.622 x 224.100     60,422
   1.0     die    273.942 x 228.420     62,574
   1.1     core   265.248 x 220.320     58,439
   1.1     die    269.568 x 224.640     60,556
   ======= ====== ===================== ==========

The macro columns hang 168 um down from the north core edge in both, so the
south band is 52 um tall in the 1.1 outline against 56 um in 1.0's.

The plan's 8,500 um2 of logic grew to about 13,300 um2 at synthesis and
16,800 um2 as placed, so the core is 19% larger than the first estimate.

.. code-block:: text

    north:  clocks, resets, test, AXI4-Lite          fbus_in (middle)
    +-------------------------------------------------------------------------+
    | ingress  | reasm  ch  reasm | way0 ch way1 | way2 ch way3 |  egress       |
    | FCS      | bank A     bank B| key128       | key128       |  aligner      |
    | header   | 4 x 256x64 each  | key64        | key64        |  FIFOs        |
    | checksum |                  | ctx64        | ctx64        |  descriptors  |
    | hash     |  (168 um tall)   |  (168 um)    |  (168 um)    |               |
    |          +------------------------------------------------+               |
    |          |  south band: decision chain, fbus register stage              |
    +-------------------------------------------------------------------------+
    south:                                      fbus_out (middle)
    west: mac_*                                                 east: pay_*, dsc_*

Each way is one column of three macros (256x128 key address, 256x64 key word,
256x64 context bank), 168 um tall, flush with the north core edge. Columns
stand in facing pairs, the left one mirrored so that its pins face right,
around a channel of about 15 um that holds both ways' comparators and context
logic, so the compares sit next to the read ports. The reassembly buffer is a
third pair of columns (bank A and bank B, four 256x64 macros each) next to the
ingress. Six columns of 16.72 um and three channels take about 155 um of the
width. The west and east bands, about 45 um each, hold the front end and the
egress, and the south band, about 40 um tall, holds the decision chain and the
fabric register stage under the macro field.

The MAC stream enters on the west edge, the payload and descriptor streams
leave on the east edge, and AXI4-Lite, clocks, resets and test pins are on the
north edge, clocks and resets near its middle. The fabric bus enters north and
leaves south, and ``fbus_in[i]`` and ``fbus_out[i]`` sit at the same x, so
each bit crosses the macro field on one straight track (M5 and M7).

Signals use M1 to M7. M8 and M9 carry the global grid.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a change found
after the masks are made can be made in metal alone. They are placed after the
first global placement and before the scan stitch, on row sites found by
query, and are all LVT. There are two kinds: a grid of groups of one fixed mix
over the standard-cell area, for changes not yet known, and one cluster beside
the context engine's update stage, for the credit bypass of metal 1.2.

.. table:: Spare cells (masters with the suffix ``_ASAP7_75t_L``)

   ========== ======== =============== =======
   Cell       Master   Each grid group Cluster
   ========== ======== =============== =======
   NAND2      NAND2x1  2               2
   NOR2       NOR2x1   2               2
   inverter   INVx1    2               4
   buffer     BUFx4    1               4
   AND2       AND2x2   1               20
   OR2        OR2x2    1               2
   AOI22      AOI22x1  1               \-
   OAI22      OAI22x1  1               \-
   XOR2       XOR2x1   1               \-
   scan flop  SDFHx1   1               \-
   tie-high   TIEHIx1  1               1
   tie-low    TIELOx1  1               1
   total               15              36
   ========== ======== =============== =======

A grid group's cells are named ``spare_gNNN_KIND_K`` (NNN the group's index,
KIND the lower-case name of the table, K from 0), its flop
``spare_flop_gNNN`` and its ties ``spare_gNNN_tiehi`` and
``spare_gNNN_tielo``. The cluster's cells are named ``spare_c_KIND_K``,
``spare_c_tiehi`` and ``spare_c_tielo``. Every input of a spare cell, the
flop's included, is on its group's tie-low net (``spare_gNNN_lo``,
``spare_c_lo``), and every output is open. The tie-high cell drives
``spare_gNNN_hi``, which a change reads where a gate needs a high level, such
as the unused pair of an AOI22 (DR-32). Spare gates and ties are dont_touch,
and the metal change clears it on exactly the spares that it uses (DR-34).
Spare flops are not dont_touch, because the clock tree builder stops on one.

Grid
~~~~

The grid is sized for a change of up to 30 gates in any unit with no spare
wire over 25 um, at 0.840 ns. Two spare gates and 25 um of wire add about 45 to
55 ps at SS on the path that they join, and a metal-only change can resize or
move no cell to win that back, so every spare that a change uses must lie
within 25 um of the logic that it joins. Three groups hold 36 gates: six each
of NAND2, NOR2 and inverters, and three of each other kind. A change of 30
gates drawn from them leaves six for a mix that does not match the change.
NAND2, NOR2 and inverters come twice because any function can be built from
them, and an AOI22 or OAI22 replaces three two-input gates. The rule that the
floorplan check holds is therefore that every functional cell has at least
three grid groups within 25 um, measured Manhattan from the centre of the cell
to the centre of the group.

On a square grid of pitch p, the point farthest from its third-nearest grid
point is the middle of a grid edge, at 1.5 p. Three groups within 25 um
everywhere need p of at most 16.7 um. The grid takes 60 rows (16.2 um), which
puts the third group at 24.3 um and leaves 0.7 um for the offset of a group
from its grid point. A cell at the edge of the core sees only the groups on
its inner side, so the grid has lines on all four core edges. A grid point
inside a macro or its halo moves to the nearest row site outside within half a
pitch, or is dropped. A further group is placed at the centre of each grid
square whose placed-cell utilization after global placement is a quarter above
the standard-cell area's mean, which adds groups where the logic is densest
(the decision chain band, the lookup channels, the header extractor and the
egress).

The macros leave 41,585 um2 of the 58,439 um2 core. At 262 um2 a grid point,
the grid alone gives about 158 groups over that area. The floorplan check
requires at least 100 grid groups, but the spacing rule binds first: 100
groups over the same area would need a pitch of 20.4 um and put the third
group 30.6 um away.

Cluster
~~~~~~~

The credit bypass of metal 1.2 forces the credit check true and the subtracted
length to zero for an entry with ``no_credit`` set. Both follow from gating the
16 bits of the payload length at their loads in the update stage's compare and
subtract with the complement of bit 2 of the context word, which the QN output
of that bit's register gives: 16 AND2 gates and BUFx4s for the select. Where
the routed netlist reads a bit through an inverter that also feeds the
descriptor's length, the inverted loads take a NAND2 of the same inputs
instead. The cluster holds 20 AND2, four BUFx4, four inverters and two each of
OR2, NAND2 and NOR2, which leaves margin for the form that the routed netlist
gives those loads, and a tie pair. It has no flop. It is placed at the centre
of the update stage's registers that hold the old and the new credit. Synthesis
keeps ``u_ctx_engine.payload_length`` as sixteen nets of their own, and the
global placement marks their drivers dont_touch, so that no repair rebuilds
them and the change finds the operand by name.

Spare cells as placed
~~~~~~~~~~~~~~~~~~~~~

.. table:: Spare cells in base 1.2 (r36) against release 1.1 (r29)

   ================================== =========== ===========
   Figure                             Release 1.1 Base 1.2
   ================================== =========== ===========
   grid groups                        none        339
   spare cells                        none        5,121
   spare cell area                    none        556.5 um2
   cells as placed, with spares       93,835      99,791
   cells as placed, without spares    93,835      94,670
   standard-cell area                 15,168 um2  15,828 um2
   utilization (cells, taps, macros)  \-          56.4%
   SLVT share of cells                10.09%      11.96%
   leakage of the cells at SS         0.92 mW     1.14 mW
   of it spare cells                  none        0.041 mW
   groups within 25 um of a cell      none        3 worst, 8.2 mean
   ================================== =========== ===========

The grid gives 248 groups: its points on rows, with lines on all four core
edges and in the channels, less those that found no room within 8.1 um. The
squares a quarter denser than the mean add 91. That is more than the roughly
158 that the standard-cell area needs on average, because the grid's edge lines
and the channels between the macro columns each need their own groups. Leakage
is that of the cells without activity (``make area-report``). The spare flops
left the flow as RVT: they are not dont_touch, and the placement's repair
swapped their threshold, which changes neither their use nor the check.

Power
-----

The chip feeds each rail from bumps on a 50 um grid over the block, VDD and
VSS offset by 25 um. Each bump is a 16 um pad, and the points of the M9 straps
under it are the block's power sources in sign-off. M8 and M9 straps are widest
over the macro columns, which draw most of the current, and M1 and M2 rails
reach the macros' M4 supply pins through straps below M8 where needed.

Static drop must stay within 3% of the supply on each rail at the workload's
power, counting 3 mW per 256x64 macro and 5 mW per 256x128 macro (68 mW for
the 20 macros). With at least 22 mW of logic in about 0.052 mm2, the block
draws near 1.75 W/mm2. One source point per bump would read over 3% at that
density, so each pad is modelled whole. The grid is judged for drop at the
first placement with estimated power, before routing.

Test
----

Scan is full scan with ASAP7's SDFH flops, whose QN output makes every chain
invert. Flops are swapped after the floorplan and stitched by location after
the first global placement into 16 chains: 14 on core_clk, one on cfg_clk and
one on fab_clk. Once the clock tree is built, the chains are stitched again by
clock leaf: each chain takes whole leaves, and the flops of one leaf follow
each other, so that most shift paths see no skew and need no hold buffer.
No chain mixes clocks, and no chain ends on a synchronizer's first stage. Every
flop but the reset synchronizers' is a scan flop, and every scan flop but the
spare flops stands in exactly one chain. scan_en has its own buffer tree.

The spare flops (section Spare cells) are named ``spare_flop_gNNN``, one in
each grid group. Their clock, data, scan input and scan enable are on their
group's tie-low net, so they take no clock tree load and never shift. The scan
stitch and restitch skip the prefix ``spare_flop_``, and the scan check and the
floorplan check count these flops apart: one a grid group, clock on a tie cell,
in no chain.

Clock gates (``palmas_clock_gate``, an integrated clock gate whose test enable
is scan_en or test_mode) stop the decision chain, the reassembly contexts, the
header field registers and the settings when they hold. The synchronized
reset of each domain is ORed into every clock gate's enable, so a gated
register takes its synchronous reset.

Threshold voltage
-----------------

Cells are LVT by default, SLVT only where a path needs it (at most 32% of
cells in both revisions) and RVT where slack allows.

Sizing
------

``REASM_CONTEXTS`` (planned 8, accepted 4 to 10) moves the size most, and it
is set within that range to come nearest the first estimate of about 50,000
cells as placed. Every count measured lies above that estimate, and more
contexts only add cells, so the count is 4, the least of the accepted range, in
release 1.0 and in RTL 1.1.

The first estimate was made before any synthesis. The planned size is the
measured one: about 94,000 cells as placed in revision 1.1 (93,835 in run r29),
against about 104,000 in release 1.0 (104,302 in its release run r24).
Placement, the clock tree, scan and hold repair add about 17% to the
synthesized count. The limits' 100,000 cells is a ceiling, not a target: the
size check of sign-off holds the synthesized netlist to 1.5 times it.

Release 1.0 had most of its logic in three units: the hash built both Toeplitz
hashes of a 288-bit string in one cycle (19,426 cells in a count with the units
kept apart), the egress holds the decision chain of 256-bit beats (about
20,000), and the reassembly unit keeps its buffer logic whatever the number of
contexts (about 13,500). RTL freeze 1.1 hashes each request in its lookup slot
(microarchitecture manual, Flow hash): the hash takes 7,799 cells, the request
former 1,229, and the request queue and command path grow by about 1,270. With
a descriptor register shared and 27 constant event registers removed, the
synthesis of 1.1 gives 79,685 cells against 89,209 for 1.0 (run r28).

.. table:: Synthesis of RTL 1.1 by REASM_CONTEXTS (run r28)

   ======== ======== ===========
   Contexts Cells    Area (um2)
   ======== ======== ===========
   4        79,685   28,816
   6        82,480   29,200
   8        85,201   29,589
   10       87,144   29,904
   ======== ======== ===========

The areas include the 16,854 um2 of the macros. Each context adds about 1,400
cells, and at about 17% more as placed 4 contexts give about 93,000 cells and
8 about 99,700. The case files of the testbench are generated for the
package's count, so only 4 contexts are verified: with 8, the runs
``reasm_limits``, ``commands``, ``backpressure`` and ``random`` fail (run r28),
which the verification manual lists as a weakness of the bench. Nothing was
added or removed for size.

ECO revision
------------

The ECO revision runs core_clk at 0.840 ns (cfg_clk 1.680 ns, fab_clk
unchanged) on the routed base, which is frozen: its RTL, flow scripts and
constraints stay, so that ``make`` rebuilds it exactly, and the ECO is the
scripts in ``eco/`` that ``make eco-gds`` runs on its database. The frozen
base of 1.2 is base 1.2, the routed base of the release 1.2 RTL with its spare
cells (run r40). That of revision 1.1 was the routed base of RTL freeze 1.1 without
spares (run r29), and that of release 1.0 the database of run r22 (RTL
9dd3208). The functional
constraints take the period from the variable ``core_period``, so the port
budgets (35% of the period on the MAC stream, 50% on the host side, 45% of
cfg_clk on AXI4-Lite) follow it, and fbus stays at 500 ps. Shift mode stays at
5.0 ns.

Each round reads sign-off's own extraction of the round before, one SPEF a
corner, swaps Vt and sizes cells on the ends that miss setup at SS by less
than 20 ps, repairs hold only at ends that miss, places only the new and
resized cells, routes only their nets, and is proved equivalent both to the
RTL and to the base's netlist. Rounds stop at the first that meets setup and
hold at SS and FF on its own extraction, at most three, and that round is the
ECO revision. No RTL, macro, pin or grid layer changes, and the ECO's
sign-off configuration holds this in its [frozen] table against the base's
routed DEF.

In 1.2 the rounds also leave room for the metal revision's credit bypass,
because a metal-only change cannot repair the ends that it slows (DR-31). The
bypass is tried on the layout of each round, which is the next round's start
and, if the round is taken, the metal revision's: the metal stage of section
Metal revision makes it on a copy of the round, sign-off's extraction times
the copy, and each end's setup slack at SS with the bypass is set against its
slack in the round. The ends that it slows by 1 ps or more, with their delays,
are the next round's known change: the round adds each delay to the 25 ps of
setup uncertainty at the clock pin of the end's register, so that the repair
leaves the bypass its room. The nets that the copy has over a slew or
capacitance limit, bypass nets aside, get a BUFx4 beside their driver in the
next round that takes all their loads, kept dont_touch, since the metal change
can neither resize a cell nor add one, and a driver of the operand is kept as
synthesis made it (section Cluster). The lists are build files
(``build/eco/roundN/credit/``), made again whenever the round's layout or the
scripts change, so a new base cannot leave them stale. A round is the ECO
revision only when it meets setup and hold at SS and FF on its own extraction
and the bypass tried on it meets them too and breaks no slew, capacitance or
fanout limit; a round that meets alone passes its trial's lists to the next.
``make credit-trial`` prints each round's trial.

On base 1.2 of r40 (run r43), the trial on the base slows 13 ends by up to
79.0 ps and leaves ``payload_length[14]`` over the slew limit. Round 1 holds
those ends, buffers that net and meets 0.840 ns alone (+1.1 ps), but its
trial misses by 7.8 ps at ``write_word[30]``. Round 2 holds the 13 ends of
that trial and meets with the bypass too: +10.4 ps at SS on sign-off's
extraction with and without it, from -24.0 ps on the base, with 366
instances changed over both rounds (two buffers added, 359 resized, 69
moved).

The changed instances are counted over all rounds against the base: an
instance added, resized or moved. The count covers standard cells and the 20
macros, and leaves out fill, tap and end cells. It must stay within 3% of the
base's such instances: 2,815 of 93,855 in 1.1, 2,986 of 99,542 in 1.2, and
3,129 of 104,322 in release 1.0.

.. table:: ECO rounds on the frozen base (flow timing on sign-off's extraction)

   ======= ===== ========= ========= ======== ========= ======= =====================
   Base    Round Setup SS  TNS SS    Hold FF  Changed   SLVT    Equivalence
   ======= ===== ========= ========= ======== ========= ======= =====================
   1.2     0     -24.0 ps  -420.0 ps +1.9 ps  0         12.17%  base
   1.2     1     +1.1 ps   0         +1.7 ps  167       12.20%  RTL and base netlist:
                                              (0.168%)          proved
   1.2     2     +10.4 ps  0         +1.1 ps  366       12.25%  RTL and base netlist:
                                              (0.368%)          proved
   1.1     0     -7.2 ps   -31.5 ps  +5.0 ps  0         10.09%  base
   1.1     1     +17.0 ps  0         +5.0 ps  176       10.17%  RTL and base netlist:
                                              (0.19%)           proved
   1.0     0     -5.9 ps   -19.6 ps  +3.4 ps  0         18.32%  base
   1.0     1     +18.7 ps  0         +3.4 ps  215       18.46%  RTL and base netlist:
                                              (0.21%)           proved
   ======= ===== ========= ========= ======== ========= ======= =====================

In 1.1, round 1 resized 175 cells, 123 of them Vt swaps in place, moved 15, 14
of which it also resized, and added none (r30). In release 1.0 it left 215
cells of another size or Vt than in the base, moved 11 of them and also added
none.

The whole sign-off of 1.1's ECO revision with ``--record`` (run r31) ended
SIGNOFF PASS with 29 checks: setup +17.3 ps at SS and hold +5.0 ps at FF in
both modes, power 161.3 mW on the sustained run at 0.840 ns, drop 1.23% on
VDD and 1.08% on VSS, 0.202% changed in the configuration's count, and no
change of logic, pins, outline or grid against the base. Release 1.0's ECO
revision signed off in r23 and in its release run r24 (+20.7 ps, +3.1 ps,
161.9 mW, 1.03%).

The whole sign-off of ECO 1.2, round 2 (run r43), ended SIGNOFF PASS with 29
checks: setup +10.5 ps at SS, hold +1.2 ps at FF in both modes, power
161.7 mW on the sustained run at 0.840 ns, drop 1.36% on VDD and 0.94% on
VSS, 0.432% changed in the configuration's count, and the frozen check
passing against base 1.2 (logic, pins, pin order, outline, M8 and M9).

Metal revision
--------------

The metal revision adds the credit bypass (interface manual, Credit bypass)
to the ECO revision with metal alone, so that it can be made on the base-layer
masks of ECO 1.2. Its start is the routed ECO revision as it stands, and
core_clk runs at 0.840 ns. ``make metal-gds`` builds it, and its sign-off
configuration is ``palmas_toe_metal``.

Only the signal wires on M1 to M7 and the vias between them may change. Every
base-layer cell stays in its place with its master and orientation, spare
cells, fill, taps and end cells included, so no cell is added, moved, resized
or removed. The M8 and M9 grid, the pins, their order and the outline stay as
well. The configuration's [frozen] table holds base layers, pins, pin order
and outline against the final DEF of ECO 1.2, and the wires, vias and fill on
M8 and M9.

The bypass forces to zero the length that the update stage's credit check
compares and subtracts, for an entry with ``no_credit`` set. The metal stage
(``eco/metal.tcl``) finds the sixteen nets ``u_ctx_engine.payload_length[*]``
by name (section Cluster), follows each bit's loads through repair buffers,
and sorts them by the registers that they reach. Loads of the descriptor's
length (``u_ctx_engine.dsc[15:0]`` and ``u_ctx_engine.done_length``) stay on
the net. Loads of the credit check move to the nearest free AND2 spare, whose
other input is the QN of ``u_ctx_engine.entry[0][2]``, bit 2 of the old
context word, through two levels of spare BUFx4: the QN output of the
register's SDFHx1 is weak, so the spare nearest the register takes it (net
``u_ctx_engine.no_credit_root``) and drives one spare for each group of gates,
the gates cut into groups no wider than 40 um along the axis on which they
spread most, each spare nearest its group's centre (nets
``u_ctx_engine.no_credit_nK``). Where
an inverter feeds both the descriptor's length and the credit check, its
credit loads take a NAND2 of the same inputs instead. The gated nets are
``u_ctx_engine.credit_length[N]`` and ``u_ctx_engine.credit_length_n[N]``. The
stage clears dont_touch on exactly the spares that it takes (DR-34), removes
the wires of every net whose pins changed, and routes those nets again. Its
report gives each spare used with its place and its distance to the pins that
it joins.

The metal netlist is proved equal to the patched RTL by the equivalence
checker (``make metal-equivalence``). In sign-off, the rtl check compares it
with the patched RTL of the metal design file, and the equiv check with the
patched RTL's synthesis (``make metal-synth``), which is the configuration's
reference netlist. Timing at 0.840 ns must be met at SS and FF in both modes
with the spares and the rerouting alone.

.. table:: Metal 1.2 on ECO 1.2 (run r44)

   ===================================== ===============================
   Figure                                Metal 1.2
   ===================================== ===============================
   spares used                           20, 5 of them in the cluster
   nets routed again                     55
   cells added, removed, resized, moved  none
   router violations                     0
   largest delay at a credit end, SS     76.5 ps
   worst credit end at 0.840 ns, SS      +20.7 ps
   setup at SS, both modes               +10.5 ps
   hold at FF, both modes                +1.2 ps
   equivalence with the patched RTL      proved
   ===================================== ===============================

The credit ends' figures are those of the trial on ECO round 2, on sign-off's
extraction (r43); the metal revision's DEF is that trial's, byte for byte.
The worst end is ``dsc[109]`` of the update stage. The whole sign-off of
metal 1.2 (run r44) ended SIGNOFF PASS with 29 checks, the frozen check
passing against ECO 1.2 (base layers, pins, pin order, outline, M8 and M9),
both equivalence checks proved, and the bench passing with the no_credit runs.

Release 1.0
-----------

Release 1.0 is commit 0cc7b6b: RTL 9dd3208, the base's flow of r21, the ECO's
scripts and configuration. One ``make signoff RELEASE=1`` in a fresh clone of
it with an empty build folder rebuilt both revisions to GDS (the same DEFs as
r22 and r23) and passed the whole sign-off of each at the release bars
(r24): the base with 29 checks, the ECO revision with 30, and the own scripts
and the port register check on each.

Release 1.1
-----------

Release 1.1 is commit 61ceeaf: RTL freeze 1.1 (0c16dd1), the base's flow of
r29, the ECO's scripts and configuration, and the locked limits with 1.1's
outline. One ``make signoff RELEASE=1`` in a fresh clone of it with an empty
build folder rebuilt both revisions to GDS (the same DEFs as r29 and r30),
passed the whole sign-off of each at the release bars (r32): the base with 28
checks, the ECO revision with 30, and the own scripts and the port register
check on each, and wrote both revisions' hand-off views. Release 1.0's outline
does not meet 1.1's die-area goal, so release 1.0 is signed off only against
the limits of its own commit.
