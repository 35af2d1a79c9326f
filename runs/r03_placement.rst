r03: placement and repair
=========================

``make place`` buffered the ports, repaired slew, load and fanout, repaired
setup at the slow corner and legalized the placement of r02. The scan flops,
the clock gates, the derates and the uncertainty are all in the timing; the
clocks are still ideal.

.. table:: Placement

   ========================= ==========================================
   Item                      Value
   ========================= ==========================================
   setup WNS, TNS            +10.9 ps, 0 (a later session reads +7.3 ps)
   hold WNS, ideal clocks    +15.8 ps
   cells                     111,045, and 9,045 tap and end cells
   cell area                 17,008 um2; 55.0% of the core with macros
   Vt                        66.9% RVT, 22.3% LVT, 10.8% SLVT
   port buffers              555 inputs, 765 outputs
   repair_design             484 buffers, 274 cells resized
   setup repair              5,013 buffers out, 3,966 in, 92,813 cells
                             resized (66,556 of them to another Vt)
   ========================= ==========================================

SLVT stays at 10.8% of the cells, well under the 32% allowed.

Nearest ends by unit
--------------------

Nothing fails at placement. The ends within 40 ps of missing show where the
clock tree's skew will bite first.

.. table:: Ends with under 40 ps of slack

   ============= ===== ============
   Unit          Ends  Worst (ps)
   ============= ===== ============
   flow_hash     42    +7.3
   hdr_extract   41    +11.5
   rx_fcs        22    +12.5
   reasm         51    +12.8
   csum_unit     4     +13.5
   ctx_engine    12    +14.4
   egress        32    +17.3
   ============= ===== ============

The worst path of the stage's own report (``r03_worst_path.txt``) runs inside
hdr_extract from ``next_index[0]`` to ``hdr_fields[79]``, 29 cells deep: the
field selection by header index is a chain of AO21 and OA21 cells, which the
RTL could split by a register or select by a one-hot index. flow_hash's ends
are the Toeplitz XOR tree of r01. rx_fcs and csum_unit are XOR trees over a
32-byte beat, and reasm's are ``u_commit.apply_first_range`` from
``fragment`` and ``u_deliver.dsc`` from ``current``.

The picture ``placed_r03.png`` shows the placement density: cells gather in
the west and east bands, the three channels and the south band, and the four
corners stay nearly empty at the placer's target density of 60%.

Not checked
-----------

Hold is meaningless before the clock tree. Routing congestion was not
estimated, and the electrical limits were repaired on estimated wires only.
