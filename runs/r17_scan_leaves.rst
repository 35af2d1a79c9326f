r17: scan chains by clock leaf, and a hold bound on the reset synchronizers
===========================================================================

The chains were stitched by location after global placement, before the
clock tree existed, so neighbours in a chain often hung on different clock
leaves. On r15's database 12,338 of the 115,550 cells were hold buffers, and
7,951 of them sat between a flop's QN and the next flop's SI.

``flow/scan_restitch.tcl`` now stitches the chains again right after the
tree is built and before its repairs. Each domain's leaves are cut west to
east into groups of equal flop count (14 on core_clk, one each on cfg_clk and
fab_clk), each chain takes whole leaves, leaves are ordered by their branch of
the tree, and the flops of a leaf follow each other on a short path. The log
of r17:

.. code-block:: text

   scan restitch: 20510 flops in chains of 1396, 1394, 1398, 1402, 1382, 1402, 1386, 1389, 1408, 1397, 1378, 1401, 1390, 1382, 717, 288
   scan restitch: leaf changes 12990 before, 1311 after; scan wire 35903 um before, 50478 um after (flop to flop)

The same run adds a hold bound of 250 ps on the three paths from the reset
ports to the synchronizers' first flops, for the shift-mode hold miss of r16.
A first try timed every reset against all three clocks in the layout, as shift
mode does. That moved timing-driven placement so far that a path in the header
extractor, a carry chain of about 30 gates, missed by 103 ps after placement
repair, and neither a higher repair effort nor a higher price on period closed
it. It was taken back for the bound on the three paths alone. That bound was
taken back too (``r20_signoff.rst``): its hold buffers broke the functional
bound on the reset port.

.. table:: Before and after (slow corner, 0.8695 ns, flow figures)

   ============================ =========== ===========
   Figure                       r15         r17
   ============================ =========== ===========
   WNS after placement          +22.4 ps    +27.1 ps
   WNS final                    +16.2 ps    +13.3 ps
   hold final                   +8.4 ps     +7.5 ps
   placed cells                 115,550     107,995
   hold buffers                 12,338      4,321
   cell area                    17,209 um2  16,723 um2
   utilization                  56.4%       55.6%
   SLVT share                   13.6%       20.1%
   router violations            0           0
   ============================ =========== ===========

The chains cover all 20,510 scan flops. Three chains now end further south
than before, 110 to 170 um from the test pins on the north edge. The shift
paths to ``scan_out`` have 5 ns, and the functional budget of the scan ports
is judged by sign-off's timing. The scan check reads the routed netlist, since
the chains of the scan stage are no longer the final ones.

The SLVT share rose to 20.1%, under the 32% limit. Which paths took the new
SLVT cells was not traced.
