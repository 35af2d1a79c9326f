r13: the review fixes taken to GDS in the frozen outline
========================================================

Six cases from a second reading of the plan (DR-12 to DR-17 in the design
review) were run as directed bench cases on the RTL of 7754211. Four passed as
they stood. Two changed the RTL:

- The reset synchronizers had an asynchronous clear, so a reset asserted just
  before an edge reached thousands of synchronous reset inputs untimed. They
  now sample the reset port with two plain flops (55f6a48). Assertion and
  release both reach the domain on a clock edge, and the shift-mode removal
  miss of r10 has no arc left.
- The read-out descriptor gained bit 46, which marks the range that ends at
  the total length (9011bf8). While checking the bad-fragment case, the
  reassembly unit was also found to time out a context whose opening fragment
  still waited for its verdict (9dd3208). A bad verdict then left the
  datagram in the bypass list, and its good fragments were delivered whole.

RTL 9dd3208 is the freeze candidate. Every bench run passes on it.

r12 took this RTL to GDS with the floorplan of r09, which still derived the
outline from each netlist's area. The smaller netlist (29,839 um2 against
29,852) gave a die of 273.888 x 228.150 um, 0.27 um lower than the frozen
outline. The floorplan now holds the core at 4,993 sites by 830 rows, and the
CI floorplan check fails on any other die. It was seen to fail on r12's DEF:

.. code-block:: text

   check_floorplan: die 273.888 x 228.150 um is not the frozen 273.942 x 228.42 um
   check_floorplan: 1 faults

r13 is the same RTL in the frozen outline. ``make gds`` took it from the
floorplan to GDS in about four minutes on 8 threads, with synthesis reused.

.. table:: Stages (slow corner, 0.8695 ns)

   ======================== ========= ========= ========== ==========
   Stage                    r09 WNS   r13 WNS   r13 TNS    r13 hold
   ======================== ========= ========= ========== ==========
   placement                +13.1     +11.8     0          \-
   clock tree, after repair +26.6     +27.9     0          +0.6
   global route, after      +20.8     +16.0     0          +8.4
   final, extracted         +10.6     +30.6     0          +8.4
   ======================== ========= ========= ========== ==========

Global routing ended with no overflow, and detailed routing with no
violations.

.. table:: Size and Vt (final database)

   ============================ =========== ===========
   Figure                       r09         r13
   ============================ =========== ===========
   synthesized cells            88,834      89,209
   placed cells                 111,480     113,533
   cell area                    16,836 um2  17,106 um2
   utilization                  55.8%       56.2%
   SLVT share                   6.8%        17.0%
   ============================ =========== ===========

The SLVT share rose from 6.8% to 17.0%, still under the 32% limit. r12, with
the same netlist in a die 0.27 um lower, ended at 12.7%, so much of the rise
comes from where the repair happened to start. Which paths took the new SLVT
cells was not traced.

The figures above are the flow's own, on its extracted parasitics. The whole
sign-off of this database is r14.
