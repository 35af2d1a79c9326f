r26 and r27: trial layouts of the reworked hash
===============================================

Two candidates of the reworked flow hash were taken through the flow before
the RTL was frozen, in the outline that their synthesis gave (265.248 x
220.320 um core). Both missed setup on paths that end in the hash, for two
different causes, and each cause was fixed in the RTL before the freeze. The
RTL of both candidates passed the locked testbench with 4.00 cycles a packet
and a descriptor latency of 10.

r26: the compare key's wires
----------------------------

The first candidate read the remote address and local port for phases 1 and 2
from ``compare_key``, the register that the established probe compares with
the key macros' read data. Synthesis gave 80,024 cells. Placement met with
+18.3 ps and global route read -3.4 ps, but the routed block read -20.1 ps
(TNS -88.8 ps) in the flow's own extraction, and the router's ECO stage began
at -36.2 ps. Every one of the twenty worst core_clk paths started at one bit
of the compare key::

   u_flow_lookup.compare_key[95]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   406.4
   _095539_/Y (INVx3_ASAP7_75t_L)            6 loads, 27.7 fF        460.3
   load_slew26938/Y (BUFx2_ASAP7_75t_SL)                             512.8
   load_slew29400/Y (BUFx3_ASAP7_75t_R)      35.7 fF, 150 ps slew    598.2
   _133417_/Y (OA22x2_ASAP7_75t_SL)                                  721.7
   ... eight XOR levels of the array ...
   u_flow_lookup.u_hash.sum[8]$_DFF_P_/D                            1146.5
   slack                                                               -20.1

The compare key sits in the channels beside the four ways' compares, while the
placer put the hash's arrays east of the key field, near the key register of
``flow_cmd`` and the result's consumers. About 250 ps of the path is wire and
slew between the two. The fix gives the hash a 144-bit copy of the two fields,
loaded from the queue head in phase 0 as the compare key is, which the placer
keeps beside the arrays.

r27: the late start select
--------------------------

The second candidate had the copy, and also the shared descriptor register and
the event registers that the report of r25 found. Synthesis gave 79,496 cells.
Placement met with +19.5 ps and the clock tree with +22.8 ps, but global route
read -16.6 ps (TNS -87.6 ps). The worst paths now began at the queue count::

   u_flow_lookup.queue_count[2]$_DFF_P_/QN                           433.4
   ... slot start, through OR2x6 and buffers ...                    577.5
   _101141_/Y (OA332x1_ASAP7_75t_SL)         chunk select            614.2
   _101143_/Y (INVx6_ASAP7_75t_SL)           49.2 fF                 667.3
   remap32480/Y (AOI22x1_ASAP7_75t_SL)       97 ps slew in           788.4
   ... x-side sum, AND, six XOR levels ...
   u_flow_lookup.res[14]$_DFFE_PP_/D                                1151.5
   slack                                                               -16.6

The select of the chunk and of the key windows was ``start ? STEP_START :
step``, and the slot's start depends on the queue count, the request and the
command override, so it arrives late and fans out to about 260 mux selects. It
can only be true when no slot runs or in phase 3, so the hash's step now rests
at the start between slots, and the selects are registers alone. The run was
stopped at detailed routing.

The frozen RTL (run r28) has both fixes: global route read -4.2 ps on one
endpoint, and the routed block +4.9 ps in the flow's extraction.

.. table:: Trial layouts

   ===== ================ ======== ========== ========== ========= ================
   Run   Stage reached    Cells    WNS (ps)   TNS (ps)   Hold (ps) Cause
   ===== ================ ======== ========== ========== ========= ================
   r26   routed           80,024   -20.1      -88.8      +5.1      compare key wires
   r27   global route     79,496   -16.6      -87.6      +5.0      start select
   r28   routed           79,685   +4.9       0          +5.1      \-
   ===== ================ ======== ========== ========== ========= ================

Cells are those of synthesis. The figures are the flow's own, at SS, on its
last parasitics. r26's router violations were not kept, since its build folder
was reused; r28 has none.
