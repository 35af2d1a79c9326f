r09: the update's credit check off the pending write's select
=============================================================

r08 missed setup at the slow corner by 122 ps, every failing end in
ctx_engine's pending context write (``write_word``). The path ran from the
result FIFO's count through the FIFO select to the payload length, through the
14-stage carry chain of the check that the payload fits the credit, and then
through the select of all 64 bits of the pending write. The credit add of a
CREDIT command was not on it.

The RTL at 7754211 loads the pending write's word, bucket and way on every
established update and lets only its valid bit wait for the check, so the
check drives one flop. A rejected update's word is never used, because every
reader of the pending write is gated by its valid bit. All twelve bench runs
and the lookup unit tests pass on it.

``make gds`` took this RTL from synthesis to GDS in 3 min 59 s on 8 threads.

.. table:: Stages (slow corner, 0.8695 ns)

   ======================== ========= ========== ==========
   Stage                    WNS (ps)  TNS (ps)   Hold (ps)
   ======================== ========= ========== ==========
   placement                +13.1     0          \-
   clock tree, after repair +26.6     0          +0.1
   global route, after      +20.8     0          +8.7
   final, extracted         +10.6     0          +8.9
   ======================== ========= ========== ==========

The worst path of the final database now runs from the way 0 key word macro
to ``u_flow_lookup.established_tag[8]`` (+10.5 ps): the SRAM read and the key
compare, whose figures rest on the macros' typical-only view and are
estimates.

.. table:: Size and Vt (final database)

   ============================ ===========
   Figure                       r09
   ============================ ===========
   synthesized cells            88,834
   placed cells                 111,480
   cell area                    16,836 um2
   utilization                  55.8%
   SLVT share                   6.8%
   ============================ ===========

The floorplan took the outline from the synthesized area (30,194 um2 with the
macros) at 50% utilization: core 269.622 x 224.100 um (60,422 um2), die
273.942 x 228.420 um (62,574 um2).

Not run: the whole sign-off on this database. The figures above are the
flow's own, on its extracted parasitics; sign-off's setup at func SS read
3 ps below the flow's on r07.
