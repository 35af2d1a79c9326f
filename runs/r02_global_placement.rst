r02: the CI flow through global placement
=========================================

``make ci-flow`` took the RTL at a1606be through synthesis, floorplan, power
grid, scan swap, timing-driven global placement and scan stitching in 48 s on
8 threads, and its checks found no unconstrained endpoint, unmatched
constraint, illegal macro or unconnected supply pin.

.. table:: Floorplan

   ====================== ===============================================
   Item                   Value
   ====================== ===============================================
   cell area at floorplan 31,226 um2, macros included
   core                   274.212 x 227.880 um, 50.0% used
   die                    278.532 x 232.200 um
   macro columns          168 um tall, flush with the north core edge
   channels               15.12 um
   south band             59.9 um
   west and east bands    64.3 um
   ====================== ===============================================

The scan swap made 21,518 scan flops. The stitch gave 14 chains of 1,465 or
1,466 flops on core_clk, one of 717 on cfg_clk and one of 288 on fab_clk, with
a scan_en tree of 692 buffers. ``ci-floorplan`` found no fault, at 54.2%
utilization after global placement, and ``ci-early`` passed lock, placement
(taps), sdc, constrained and exceptions in 3 min 54 s.

Failing ends after global placement
-----------------------------------

A timing session on the saved database finds 350 ends late before any repair
(TNS -25,566 ps there, against -20,043 ps in the stage's own report).

.. table:: Late ends by unit after global placement

   ================= ===== ========= ==========
   Unit              Ends  WNS (ps)  TNS (ps)
   ================= ===== ========= ==========
   output ports      33    -270.8    -2,250
   u_flow_hash       48    -261.7    -8,874
   u_csum_unit       36    -249.1    -3,012
   u_rx_fcs          32    -170.1    -1,736
   u_flow_cmd        28    -160.4    -820
   u_hdr_extract     56    -147.4    -3,948
   u_reasm           70    -119.8    -4,080
   u_egress          20    -82.1     -544
   u_ctx_engine      9     -68.9     -236
   u_flow_lookup     18    -15.2     -67
   ================= ===== ========= ==========

The output ports are 32 bits of ``pay_tdata`` and ``dsc_tvalid``, whose
budget leaves half the period for the path from the egress registers. Repair
closes all of these ends (r03).

Equivalence
-----------

The first job compared the layout netlist with the RTL in mode ``replace``
without a reset. It ended with no answer after 18 min 43 s, and asked for the
reset: without it the layout may start in states that the RTL lacks. The job
now holds all three resets low for four rounds of every clock
(``settle_on: each_clock``), and takes the values that the RTL leaves open
(reads past the end of ``cfg_regs.data``, ``egress_fifo.mem`` and
``egress_port.mem``) as free.

.. table:: Equivalence of the global placement netlist

   ============================ ============================ ===========
   Job                          Verdict                      Time
   ============================ ============================ ===========
   replace, no reset            no answer (exit 2)           18 min 43 s
   replace, resets, open values equivalent (exit 0)          26 s
   ============================ ============================ ===========

Reset bound in the layout
-------------------------

The layout times the functional constraints with ``scan_en`` and
``test_mode`` free, so that shift paths get hold repair. With ``test_mode``
free the resets pass their synchronizers' bypass, and the 800 ps bound of the
functional mode then applied to a reset reaching ``axil_wready`` through
``cfg_regs``, which synthesis took as its latest path. In the layout the
resets now share the 4 ns bound of the other tester-driven inputs, as the
shift mode times them; sign-off's functional mode keeps 800 ps.

.. table:: Synthesis estimate

   ======================== ============== ============================================
   Reset bound in layout    Clock missed   Latest path
   ======================== ============== ============================================
   800 ps                   87 ps          cfg_rst_n to axil_wready
   4 ns                     61 ps          u_flow_cmd.hash_key[39] to u_flow_hash.req[42]
   ======================== ============== ============================================
