r16: the whole sign-off of the freeze candidate
===============================================

``signoff run signoff/palmas_toe.toml -j 4 --record`` read the database of r15
(RTL 9dd3208) in 78 minutes (``build/signoff/r16_full``). r15 is r13 with the
reset bypass rebuilt as the next section says.

Two runs came before it and were stopped. r11 started on the database of r09
while the read-out descriptor and the reset synchronizer were changing, so its
function checks read newer case files than its netlist, and it was stopped
before the deck checks. r14 read r13's database and failed the crossing check:
synthesis had built the core reset's test bypass as OA222 on the inverted
reset behind three inverters, where the flow's rebuild looked only for an
OA222 driving the reset net itself, so the raw core_rst_n reached 2,499 clock
gate enables with test_mode at 0.

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 181 s
         fail reset/core_rst_n: core_rst_n reaches u_ctx_engine.u_datagram_fifo.g_store[0].u_gate.u_icg.ENA, which is no flip-flop, ...

The rebuild now follows the synchronized reset back through inverters and
buffers, and stops the flow on a bypass that is neither AO22 nor OA222. The
crossing check passed on r15 by itself, and again in r16.

r16 ended SIGNOFF FAIL with 26 checks passed and two failed:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 2273 s
         fail hold/shift/SS: -0.13802 ns (at least 0), cfg_rst_n to u_cfg_reset.stage1_n$_DFF_P_/D; 3 of 42842 endpoints miss, by 0.2381 ns in all
         fail hold/shift/TT: -0.098356 ns (at least 0), cfg_rst_n to u_cfg_reset.stage1_n$_DFF_P_/D; 3 of 42842 endpoints miss, by 0.187 ns in all
         fail hold/shift/FF: -0.075023 ns (at least 0), cfg_rst_n to u_cfg_reset.stage1_n$_DFF_P_/D; 3 of 42842 endpoints miss, by 0.1624 ns in all
   FAIL  exceptions   2 of 3 items passed, 4217 s
         fail reasons: 1 of 6 exceptions have no reason (...): set_false_path at flow/palmas_toe_func.sdc:83
   PASS  drc          3 of 3 items passed, 3860 s
   PASS  lvs          7 of 7 items passed, 594 s
   PASS  gatesim      24 of 24 items passed, 1920 s
   PASS  mutants      2 of 2 items passed, 4228 s
   PASS  ir           2 of 2 items passed, 4425 s
   SIGNOFF FAIL palmas_toe (not signed off): 26 passed; failed: slack, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Slack by mode and corner (ns)

   ====== ======= ======= =======
   Mode   Corner  Setup   Hold
   ====== ======= ======= =======
   func   SS      +0.026  +0.024
   func   TT      +0.147  +0.014
   func   FF      +0.198  +0.008
   shift  SS      +2.467  -0.138
   shift  TT      +2.611  -0.098
   shift  FF      +2.690  -0.075
   ====== ======= ======= =======

The hold misses are the new reset synchronizers' first flops. Their reset
port now reaches a D pin, and shift mode times each reset from the mean
clock arrival of all three domains, the earliest being fab_clk's (193 ps at
SS against core_clk's 345 ps). The layout had no hold bound on the resets at
all. The fix is a hold bound in the layout's constraints on the three paths
from the reset ports to those flops (r17).

The exception without a reason is an artifact of the run: the functional SDC
was edited while the run went on, and the check matched the line number of
the version that timing had read against the text of the new one, where the
reason had moved. The committed SDC gives every exception its reason on the
line above.

Every other check passed, the deck checks included: 0 DRC violations beyond
the stock markers, LVS clean, and the gate-level runs on the synthesized and
final netlists from three random starts and from all ones. Mutants caught 90%
of all and 95% of the control ones. The drop was 1.06% at 158.7 mW.
