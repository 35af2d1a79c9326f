Integration notes
=================

These notes are for the chip team that places ``palmas_toe`` in the SmartNIC.
There is one instance per 200GbE port. The behaviour at the ports is in the
Palmas-TOE interface manual, and the clocks, budgets, floorplan and power plan
in the Palmas-TOE specification.

Revisions
---------

Release 1.2 delivers the block in three revisions. All three are built from
the release 1.2 RTL (dd828ba, RTL freeze 1.1 with two mends) and have the same macros, pins in the same order, outline and
grid, and all three carry the base revision's spare cells in their base
layers. Only the metal revision has the credit bypass, which makes bit 2 of
the context word ``no_credit`` (interface manual, Credit bypass).

.. table:: Revisions

   ======== ========== ========== ==================================================== =============
   Revision core_clk   cfg_clk    Layout                                               Context bit 2
   ======== ========== ========== ==================================================== =============
   base     0.8695 ns  1.739 ns   the routed base with its spare cells, as the flow    reserved
                                  builds it
   eco      0.840 ns   1.680 ns   the base after timing ECO rounds of Vt swaps and     reserved
                                  sizing (``eco/``)
   metal    0.840 ns   1.680 ns   the ECO revision's base layers, with spare cells     ``no_credit``
                                  wired into the credit check on M1 to M7
                                  (``eco/metal.tcl``)
   ======== ========== ========== ==================================================== =============

fab_clk is 1.000 ns in all three. The base carries line rate for frames of 67
bytes and more, and the ECO and metal revisions for 64-byte frames. The chip
team receives the hand-off views of each revision (section Views). The base
and ECO netlists are proved equivalent, so one set of test patterns and one
interface serve both. The metal revision's netlist is proved equal to the
release 1.2 RTL with the credit bypass patch of ``eco/metal``, and its scan chains
are those of the other two, because the change adds no flop.

Each revision of release 1.2 passed its whole sign-off with ``--record``
(runs r36 to r38), but release 1.2 has no release run: no fresh clone has
rebuilt the three and written their views at the release bars. The figures in
the sections below are those of release 1.1 (r32) wherever no run of 1.2 is
named.

Release 1.1 is commit 61ceeaf. Its base and ECO revision had no spare cells,
and one ``make signoff RELEASE=1`` of a fresh clone rebuilt both, passed each
one's whole sign-off at the release bars and wrote their views (run r32).
Release 1.0 (commit 0cc7b6b, run r24) stays buildable from its own commit.
The notes of each release are in its commit.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 has the same ports, registers, clocks, modes, budgets, die, pins
and bump grid as release 1.1. For the chip these differ:

.. table:: Release 1.2 against release 1.1

   ============================ ======================== ==========================
   Item                         Release 1.1              Release 1.2
   ============================ ======================== ==========================
   revisions                    base, ECO                base, ECO, metal
   spare cells                  none                     339 grid groups of 15
                                                         cells and a cluster of 36,
                                                         in every revision
   synthesized cells            79,685                   79,638
   cells as placed, base        93,835                   99,791, 94,670 without
                                                         spares
   STATUS bit 1 after a cfg     clear while the core     set until the command
   reset                        still runs the command   ends
   reassembly timeout           could abort a context    waits for the verdict
                                whose completing         and commit of every
                                fragment awaited its     absorbed fragment
                                verdict
   context word bit 2           reserved                 reserved in base and ECO,
                                                         ``no_credit`` in metal
   ============================ ======================== ==========================

Synthesis keeps the credit check's length operand as sixteen nets of their
own, so that the metal revision can gate their loads. STATUS bit 1 stays set
while a command whose response a cfg reset dropped still runs, so a driver
that waits for the bit to clear before its next command meets that command's
response bound (interface manual, Resets).

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 has the same ports, registers, clocks, modes, budgets, pins on the
same edges in the same order, macros and grid layers as release 1.0. For the
chip these differ:

.. table:: Release 1.1 against release 1.0

   ============================ ======================== ========================
   Item                         Release 1.0              Release 1.1
   ============================ ======================== ========================
   die (um)                     273.942 x 228.420        269.568 x 224.640
   pin positions                along 1.0's edges        along 1.1's shorter
                                                         edges, same order
   bump grid                    50 um from the lower     the same grid, from the
                                left corner              lower left corner
   SET_KEY write response       at once                  up to four core_clk
                                                         cycles later
   scan flops, longest chain    20,510, 1,408            20,958, 1,442
   hold buffers                 1,394                    886
   ============================ ======================== ========================

SET_KEY now waits for a cycle between two slots' hashes (interface manual,
Commands), still well within the 32 cfg_clk cycles that settings commands are
allowed. The pass-through's behaviour in a fab reset is unchanged, and the
interface manual now gives it edge by edge.

Metal revision
--------------

The metal revision is the ECO revision with the credit bypass made in metal
alone. Its base layers are those of ECO 1.2, so every cell keeps its place and
master, spare cells, fill and taps included. The M8 and M9 grid, the pins and
the outline stay as well. Only signal wires on M1 to M7 and the vias between them
change, so a chip whose base-layer masks are those of ECO 1.2 takes the metal
revision on new masks of those layers alone.

The change gates the payload length at the update stage's credit compare and
subtract with the complement of context bit 2, through spare AND2 gates (a
NAND2 where an inverter feeds both the credit check and the descriptor's
length) and two levels of spare buffers for the select. The descriptor's
length field is unchanged. The metal revision uses 20 spares and routes 55
nets again (run r44). At 0.840 ns the credit check's ends keep +20.7 ps or
more at SS (the trial on ECO round 2, r43), and the revision's worst setup
slack is +10.5 ps at SS (r44).

For the host stack, bit 2 of the context word means ``no_credit`` in the metal
revision only (interface manual, Credit bypass). A stack that posts its own
receive buffers sets it in the context word that INSTALL writes, and needs no
CREDIT returns for those flows. The base and ECO revisions keep the bit as
written with no effect on the update, so there such a flow gets the credit
status once a payload exceeds its credit. The ID and PARAMS registers read the
same in all three revisions, so the driver must be told which revision it runs
on.

Views
-----

``make views`` writes the hand-off views of each revision to its own folder,
``build/views/base``, ``build/views/eco`` and ``build/views/metal``
(``VIEWS_BUILD`` names another parent folder). Each folder holds the files
below, all from that revision's final routed database.

.. table:: Hand-off views

   ======================== =======================================================
   File                     Content
   ======================== =======================================================
   ``palmas_toe.gds``       the block with its cells, SRAMs as empty references
   ``palmas_toe.lef``       abstract with signal pins on M4 and M5, grid pins on M9
                            and obstructions on every layer in use
   ``palmas_toe.v``         routed Verilog netlist with scan
   ``palmas_toe.spef``      the flow's extracted parasitics, for every corner
   ``palmas_toe_SS.lib``    timing view at SS (0.63 V, 100 C)
   ``palmas_toe_TT.lib``    timing view at TT (0.70 V, 25 C)
   ``palmas_toe_FF.lib``    timing view at FF (0.77 V, 0 C)
   ``palmas_toe_func.sdc``  constraints of the functional mode at the revision's
                            period
   ``palmas_toe_shift.sdc`` constraints of scan shift (5.0 ns on every clock)
   ======================== =======================================================

The ASAP7 kit has one set of extraction rules, so one extraction serves every
corner. Each timing view is written in a layout session of its own, with only
that corner's libraries loaded, so that no other corner's delays reach it. The
clock-to-output of ``dsc_tvalid`` at its smallest load reads 479 ps in the SS
view and 273 ps in the FF view of the base (r32), so the fast view
carries the fast delays. The views are of the functional mode, with ``scan_en`` and ``test_mode`` held at
0. Their constraints are the functional mode's at the revision's period,
without ``set_driving_cell``, because the chip times the drivers of the
block's inputs, clocks included, in its own netlist. The setup and hold checks
at the inputs include the block's on-chip variation derates, and the
clock-to-output arcs do not, so the chip's derate applies to those.

The SRAMs have a typical view only (218 ps clock to output, 50 ps setup and
hold), and the slow and fast views of the block rest on it as well. Arcs that
pass through an SRAM are estimates, and so are power and drop, which count the
macros at the power the specification assigns them.

The two constraint files are the committed constraints of each mode, read on
the final database at the revision's period and written back flat. The port
budgets count from the clock arrival at the block's registers, and the files
name the register clock pin that stands for it, so they need no other file.

Boundary timing
---------------

Budgets are the time left outside the block, counted from the mean clock
arrival at the block's registers. Every input may change at that arrival
(minimum delay 0), so the outside logic needs no hold margin of its own.

.. table:: Port budgets in the functional mode

   ============================== ======== ================ ================ ==============
   Ports                          Clock    Base (outside)   ECO (outside)    Load, driver
   ============================== ======== ================ ================ ==============
   ``mac_*`` in, ``mac_tready``   core_clk 35%, 304.3 ps    35%, 294.0 ps    5 fF, BUFx4
   ``pay_*``, ``dsc_*``           core_clk 50%, 434.8 ps    50%, 420.0 ps    10 fF, BUFx4
   ``axil_*``                     cfg_clk  45%, 782.6 ps    45%, 756.0 ps    5 fF, BUFx4
   ``fbus_in``, ``fbus_out``      fab_clk  500 ps           500 ps           10 fF, BUFx4
   ``scan_in``, ``scan_out``      own      200 ps           200 ps           10 fF, BUFx4
   ============================== ======== ================ ================ ==============

The metal revision has the ECO revision's budgets. Each reset port reaches
only its synchronizer, within 800 ps in the functional mode, and has no hold
relation to any clock. In scan shift every input and output has 1.0 ns outside
the block at 5.0 ns.

The block meets these budgets within its own sign-off slack: setup +24.2 ps at
SS in the base and +17.3 ps in the ECO revision, hold +5.0 ps and
+5.0 ps at FF, every port path included (r32).

Every input is closed against a minimum input delay of 0 at the clock's mean
arrival, on every interface. The hold buffers of release 1.1 by what they
delay are below (``make hold-classes`` on the base of r32), and
``make hold-ports`` gives, for each interface, the guaranteed minimum input
delay that would leave the worst hold path of every input met without its
hold buffers. That figure is an estimate on the base's own extraction: a
neighbour that guarantees it lets a later layout drop those buffers, and the
flow would find the rest.

.. table:: Hold buffers of the base by cause, at FF

   ========================== ======= ==========================================
   Cause                      Buffers Pins delayed
   ========================== ======= ==========================================
   paths from input ports     720     328 register inputs behind the ports
   SRAM inputs                2       2
   scan inputs                123     115 flop scan inputs
   cfg_clk to core_clk        31      31
   inside core_clk            10      7
   ========================== ======= ==========================================

.. table:: Inputs by interface: minimum input delay closed against, and what a guaranteed minimum would remove

   ================ ====== ============ ============= ===================== ===================
   Interface        Inputs Minimum (ps) Hold slack    Hold buffers on the   Minimum that needs
                           closed       at FF (ps)    worst path of each    none (ps)
   ================ ====== ============ ============= ===================== ===================
   ``mac_*``        291    0            +16.5         677                   20.0
   ``pay_tready``,  2      0            +23.5         0                     0
   ``dsc_tready``
   ``axil_*``       65     0            +12.2         10                    0
   ``fbus_in``      288    0            +9.6          24                    0
   scan and test    18     0            +28.9         13                    28.2
   ================ ====== ============ ============= ===================== ===================

The MAC stream carries nearly all of them, because its 291 inputs go straight
into the ingress beat register while the port budget counts from the clock's
mean arrival. A MAC that guarantees 20 ps of minimum delay at the block's pins
would remove them. The AXI4-Lite and ``fbus_in`` buffers serve paths other
than each input's worst one, and four AXI4-Lite address bits (``axil_awaddr``
and ``axil_araddr`` bits 1:0) reach no register.

Clocks and resets
-----------------

core_clk and cfg_clk must come from the same PLL with rising edges aligned at
the block's pins, because paths between them are timed as synchronous. The
falling edges of cfg_clk must fall with the core_clk rising edges between them
(a duty cycle of 50%, as a divider by two gives), within 100 ps, because the
AXI4-Lite slave samples ``core_rst_n`` on both edges of cfg_clk. The
block balances its own insertion delays for both clocks at the registers that
cross between them, at FF. fab_clk is independent.

The chip balances its clock tree to the block's insertion delay, the mean
clock arrival at the block's registers, which the port budgets count from.

.. table:: Mean clock arrival at the port registers (r32, base)

   ========= ========= =========
   Clock     SS        FF
   ========= ========= =========
   core_clk  298.9 ps  182.8 ps
   cfg_clk   321.3 ps  190.6 ps
   fab_clk   209.3 ps  123.7 ps
   ========= ========= =========

The port register check reads these at SS and FF only; the TT view gives the
arrival at TT through its clock arcs. The ECO and metal revisions change no
cell of the clock trees, so their arrivals stay within a few ps of these.

The three resets may be asserted in any order and at any time. Two flops of
each domain's clock sample its reset, so the clock must run while the reset is
low, and a pulse must last at least three cycles of that clock. Assertion and
release both take effect at the third rising edge after the pin changes. The
MAC that drives ``mac_*`` and the DMA that takes ``pay_*`` and ``dsc_*`` must
be reset with ``core_rst_n``, because a core reset cuts frames and deliveries
in progress. The AXI4-Lite master is expected to be reset with ``cfg_rst_n``.

Power and drop
--------------

The sustained workload of back-to-back 64-byte frames draws 158.2 mW at TT in
the base, 132.6 mW of it the 20 macros at the power the specification counts
for them, and 161.3 mW in the ECO revision (r32). The static drop
at that power is 1.19% of VDD and 1.04% of VSS in the base, and 1.23% and
1.08% in the ECO revision, fed from the bump pads on M9, against 3% a rail
for the block alone. The chip's
own drop to the bumps comes on top. Both figures are estimates, since they
rest on the macros' assigned power and typical-only view.

Placement
---------

The outline is a rectangle 1.2 wide to 1 high, a die of 269.568 x 224.640 um
in every revision. The MAC stream is on the west edge, the host streams on
the east edge, AXI4-Lite, clocks, resets and test pins on the north edge,
``fbus_in`` on the north edge and ``fbus_out`` on the south edge. Each
``fbus_out[i]`` sits at the same x as ``fbus_in[i]``, so the transmit slice's
read-data bus can run straight through the block. Signals use M1 to M7. The block's grid is on M8
and M9, and the chip's bumps feed it from a 50 um grid counted from the die's
lower left corner, VDD pads centred at (25 + 50i, 25 + 50j) um and VSS pads at
(50 + 50i, 50 + 50j) um, each 16 um square.

Test
----

Scan has 16 chains of 20,958 flops, all full scan with ASAP7's SDFH flop.

.. table:: Scan chains

   ========== =============== =========== ===========================
   Chains     Clock           Flops each  Pins
   ========== =============== =========== ===========================
   0 to 13    core_clk        1,413-1,442 ``scan_in[0..13]``,
                                          ``scan_out[0..13]``
   14         cfg_clk         717         ``scan_in[14]``, ``scan_out[14]``
   15         fab_clk         288         ``scan_in[15]``, ``scan_out[15]``
   ========== =============== =========== ===========================

Shift runs at 200 MHz with scan_en and test_mode at 1. test_mode also bypasses
the reset synchronizers so that the resets are controlled from the pins, and
opens every clock gate. The scan flop has only an inverted output, so data
inverts at every flop of a chain, and a chain's length gives its polarity. The
reset synchronizers' six flops are the only functional registers outside the
chains. From release 1.2 each grid group of spare cells also holds a scan flop
(``spare_flop_gNNN``) in no chain, with its clock and every input on a tie
cell. The scan pins lie together on the north edge, and some chains end up to
365 um from them (``make scan-ends`` on the base of r32). Shift mode still has
over 3.6 ns of setup slack at SS and over 55 ps of hold at FF on those paths.

Known weaknesses
----------------

- A carry chain of about 30 gates in the header extractor limits both
  revisions' setup. It closes in timing, with little to spare, and it is the
  first path to watch if the block is placed again.
- The MAC stream's inputs carry most of the hold buffers (677 on the worst
  paths of its 291 inputs), because they may change at the clock's mean
  arrival (Boundary timing).
- Hold into the SRAM inputs is the block's thinnest: +5.0 ps at FF into a
  key macro's write data. The flow's extraction reads up to 6 ps more slack
  than sign-off's on SRAM inputs within 30 ps of met, under its 8 ps hold
  margin (r32, ``make sram-hold``).
- Timing through the SRAMs, power and drop rest on the SRAMs' typical-only
  view.
- The size is nearly twice the first estimate: about 94,000 cells as placed
  with four reassembly contexts (the specification's Sizing section).
