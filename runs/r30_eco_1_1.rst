r30: ECO rounds of 1.1 to 0.840 ns
==================================

``make eco-gds`` ran the ECO rounds of ``eco/`` on the routed base of r29
(RTL freeze 1.1) with core_clk at 0.840 ns, as they ran on release 1.0's base
in r23. Each round is timed in the layout tool on sign-off's own extraction of
the round before (``signoff run signoff/palmas_toe_eco.toml --only
parasitics``, one SPEF a corner), swaps Vt and sizes cells on the ends that
miss setup at SS by less than 20 ps, repairs hold only where an end misses,
places only the new and resized cells and routes only their nets. The make
target took 46 minutes on 4 threads beside r29's whole sign-off, most of it in
the two extractions.

.. table:: Rounds at 0.840 ns, on sign-off's extraction

   ===== ========= ========= ========= ========= ======= ======== ====== ===========
   Round Setup SS  TNS SS    Hold SS   Hold FF   Changed Share    SLVT   Equivalence
   ===== ========= ========= ========= ========= ======= ======== ====== ===========
   0     -7.2 ps   -31.5 ps  +22.5 ps  +5.0 ps   0       0        10.09% \-
   1     +17.0 ps  0         +22.5 ps  +5.0 ps   176     0.188%   10.17% RTL and base
   ===== ========= ========= ========= ========= ======= ======== ====== ===========

Round 0 is the base as r29 left it. Round 1 resized 175 cells, 123 of them in
place with the same footprint (Vt swaps), moved 15, 14 of which it also
resized, and added none, so the hold buffers stay those of the base. A cell
resized and moved counts once in the table and twice in the ECO
configuration's goal (190 changes, 0.20%). It met, so no further round ran. Its netlist was proved
equal to the RTL and, register by register, to the base's netlist (both
``Verdict: EQUIVALENT (exit 0)``). The router left no violation, and the
electrical report is empty. The GDS was written (``build/eco/final``).
``runs/layout_eco_r30.png`` (``make image-eco``) marks the changed instances:
most sit in the header extractor, whose field select is the base's worst path,
and the rest beside the hash east of way 3 and in the way channels.

The worst setup path of round 1 runs from the queue count through the request
queue's read mux into the hash's sum register::

   Startpoint: u_flow_lookup.queue_count[0]$_DFF_P_
   Endpoint: u_flow_lookup.u_hash.sum[12]$_DFF_P_
                                 17.0   slack (MET)

and the worst hold path at FF ends at a key macro's write data, as in 1.0::

   Startpoint: u_flow_lookup.key_wdata_address[56]$_DFF_P_
   Endpoint: u_flow_lookup.g_way[0].u_key_addr.u_macro
             5.0   slack (MET)

In release 1.0 the base missed 0.840 ns by 5.9 ps and round 1 changed 215
instances (0.217%) to reach +18.7 ps (r23), with 18.5% SLVT. The 1.1 base
misses by 7.2 ps, and round 1 changes 176 (0.188%) to reach +17.0 ps with
10.2% SLVT, since the hash that held most of 1.0's SLVT cells is gone.

Not checked
-----------

The ECO revision of 1.1 had no whole sign-off run: its figures are the rounds'
timing on sign-off's extraction, the proofs and the change count. Its
gate-level runs, power, drop, DRC and LVS were not run.
