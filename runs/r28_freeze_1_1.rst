r28: RTL freeze 1.1 and its first layout
========================================

The RTL of commit 0c16dd1 is frozen as 1.1. The reason is the report of
release 1.0 by unit (r25): the flow hash formed all 32 bits of the established
hash in the cycle of ``hdr_t`` as a full AND-XOR array, 16% of the cell area,
12,388 of the block's 19,109 SLVT cells and 57% of its leakage at SS, while
only the eight bucket bits are needed in that cycle. The same report found the
context engine registering each descriptor twice (128 flops) and the egress and
lookup units registering 27 event bits that are always zero.

.. table:: Changes of RTL 1.1

   ============ =================================================================
   Unit         Change
   ============ =================================================================
   flow_request the request former of the old hash: ``lookup_req_t`` from
                ``hdr_t`` or a rejoin, now with the local address
   flow_hash    in ``flow_lookup``: both buckets in the slot's start cycle, bits
                31:8 a quarter of the string a cycle, each 8x8 block with three
                4x4 products, the remote address and local port held for phases
                1 and 2, the step resting at the start between slots
   flow_lookup  the request queue carries the local address instead of the hash
                and buckets; ``hash_key_free``; only the three counted events
                registered
   flow_cmd     SET_KEY copies DATA0 to DATA9 and writes the key in a cycle that
                ``hash_key_free`` allows
   ctx_engine   one descriptor register for frames and datagrams
   egress       only the two counted events registered
   ============ =================================================================

The reassembly unit also registers 11 event bits that are always zero and keeps
9 flops that equal others. They stay: its event register is the one that the
formal proof ``reasm_events_after_reset`` and a listed mutant survivor are
about, and the nine flops take about 3 um2.

Synthesis
---------

A synthesis with the units kept apart counts the units of both RTL versions
with the same tools and constraints. The flow's flat netlist differs from the
sum by about 1,200 cells.

.. table:: Cells by unit, release 1.0 against RTL 1.1

   ============ ======== ========== ======== ==========
   Unit         1.0      1.0 (um2)  1.1      1.1 (um2)
   ============ ======== ========== ======== ==========
   egress       19,792   3,446.7    19,964   3,446.3
   flow_hash    19,426   2,249.4    7,799    949.2
   reasm        17,982   7,995.4    17,767   7,988.0
   ctx_engine   8,305    4,143.6    7,962    4,093.5
   flow_lookup  5,388    9,150.8    6,474    9,314.7
   flow_cmd     5,226    774.3      5,409    802.5
   csum_unit    3,751    526.8      3,754    527.4
   hdr_extract  3,545    489.9      3,627    497.2
   cfg_regs     2,743    392.7      2,778    404.0
   rx_fcs       2,619    387.9      2,606    389.6
   flow_request \-       \-         1,229    185.0
   fbus_stage   864      121.8      864      121.8
   rx_ingress   630      104.9      634      105.1
   top          57       6.0        59       5.8
   total        90,328   29,790.2   80,926   28,830.1
   ============ ======== ========== ======== ==========

Areas include each unit's macros: the eight key macros in flow_lookup, the
four context banks in ctx_engine and the eight buffer macros in reasm. The hash unit falls to
40% of its cells and 42% of its area. Counting the request former and the
growth of flow_lookup and flow_cmd, which carry the string and the key for the
slot, the hash's function takes 10,297 cells against 19,426, 53%. The flow's
flat synthesis gives 79,685 cells (20,964 registers, 28,816 um2) against 89,209
(20,516, 29,839 um2) for release 1.0, and the floorplan counts 29,158 um2
against 30,181.

.. table:: Flat synthesis of RTL 1.1 by REASM_CONTEXTS

   ======== ======== ===========
   Contexts Cells    Area (um2)
   ======== ======== ===========
   4        79,685   28,816
   6        82,480   29,200
   8        85,201   29,589
   10       87,144   29,904
   ======== ======== ===========

``REASM_CONTEXTS`` stays 4. Eight contexts, the planned count, would now come
nearer the limits' 100,000 cells as placed, but the testbench and its case
files are locked for this revision, and the cases are generated for the
package's count. The locked bench was run on a copy with 8 contexts: reasm_limits
(a fifth datagram found a context), commands (PARAMS reads 0x00ff0408),
backpressure and random (watchdog) fail, and the other eight runs pass.

Function
--------

All twelve runs of the locked testbench pass on the frozen RTL, with 4.00
cycles a packet and a descriptor latency of 10 in the sustained run. Coverage
is 99.67% of lines and 99.19% of branches, and the mutants are caught 27 of 30
and 19 of 20, with the four survivors of release 1.0. The one new line that
no run reaches is the wait of SET_KEY for ``hash_key_free``, since every case
writes the key before traffic. ``make unit-hash`` passes six of six runs with
every SET_KEY answered within 3 cfg_clk cycles, and ``make unit-hash-faults``
sees all four broken hashes caught. ``unit-front`` passes 14 of 14 and
``unit-top`` 2 of 2; ``unit-lookup`` passes its 14 lookup runs and fails its two
``fbus_stage`` runs, as it did at release 1.0 (verification manual, Unit tests
of the flow hash).

Outline
-------

``scripts/outline.py`` takes the floorplan's count of 29,158 um2 to a core of
twice that area with a die 1.2 wide to 1 high: 4,912 sites by 816 rows, a core
of 265.248 x 220.320 um and a die of 269.568 x 224.640 um (60,556 um2). The
same script on release 1.0's count gives 4,996 sites by 830 rows, three sites
wider than 1.0's outline, which was fixed by hand.

First layout
------------

The flow at commit 9e9b541, with the clock tree balancing cfg_clk at the
crossing registers (DR-18), placed the frozen RTL with +10.1 ps, built the tree
with +33.7 ps, read -4.2 ps on one endpoint at global route, and routed with
+4.9 ps setup and +5.1 ps hold in its own extraction, no router violation,
94,400 cells and 1,138 hold buffers. Sign-off's slack and electrical checks on
that layout, run alone, gave::

   setup_slack_ns=0.016805 hold_slack_ns=-0.007817
   fail hold/func/FF: -0.002137 ns, axil_wdata[27] to u_cfg_regs.write_data[27]
   fail hold/shift/FF: -0.007817 ns, cfg_rst_n to u_cfg_reset.stage1_n
   fail slew/func/SS: 1 pins over; worst load_slew32185/A 0.4173 ns (at most 0.32)

The flow's own extraction read +5.4 ps on the first hold path, 7.5 ps above
sign-off's, more than the flow's margin of 5 ps. The second is timed only in
shift mode, where cfg_rst_n is an input of core_clk as well as of cfg_clk, and
the cfg_clk registers now come later than core_clk's mean. The flow timed that
port against cfg_clk alone and read +8.3 ps, and -5.2 ps once it was timed
against core_clk too. The slew miss was left by the routed repair stage, whose
detailed route made a net longer than its global route.

Three flow changes followed (e007a1a): hold is repaired to 8 ps past met, the
layout times cfg_rst_n against core_clk too, and the routed repair stage runs
twice. The layout they give is run r29, on which the whole sign-off ran.

Not checked
-----------

The synthesis counts come from the synthesis estimate of timing, which misses
the clock before layout in both versions (by 1,310 ps for 1.0 and 1,691 ps
for 1.1, on the reset's fanout before buffering). The r28 layout had no whole
sign-off, only the slack and electrical checks.
