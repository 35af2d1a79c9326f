r25: release 1.0 by unit
========================

Both revisions of release 1.0 (commit 0cc7b6b, RTL 9dd3208) were counted by
unit from the layouts and sign-off runs that r24 built, with no new layout or
sign-off run. The sources are the final DEFs of r24's clone
(``build/flow/final/palmas_toe.def`` for the base, MD5 b504ac9f...,
``build/eco/final/palmas_toe.def`` for the ECO revision, MD5 6f23dbcc..., the
files that r24 names), the per-instance power of the sustained run at TT in
``build/signoff/release/power/instances.tsv`` and
``build/signoff/eco_release/power/instances.tsv``, and the totals of each
run's ``report.json``. Leakage at SS (0.63 V, 100 C) and TT was computed anew
for every instance by openroad from the platform's LVT, RVT and SLVT Liberty
of each corner and the SRAMs' Liberty, without activity.

The table comes from ``make area-report`` (``scripts/area.mk``), which runs
``scripts/area_by_unit.tcl`` once a corner and then
``scripts/area_by_unit.py``. With the folders of r24's clone, the ECO
revision's call reads::

   make -f Makefile -f scripts/area.mk area-report AREA_NAME=eco AREA_LAYOUT=build/eco \
     AREA_POWER=build/signoff/eco_release AREA_PERIOD=0.840

Each leakage run took 10 minutes on one thread, the four runs side by side,
and each table about a minute.

A cell counts with the top-level instance in its name. Logic without one
counts with the unit that it feeds, by the same vote that the layout picture
takes (``classify`` of ``scripts/layout_picture.py``), and clock tree cells,
hold buffers and tie cells are rows of their own. The "no unit" row holds 288
input buffers, 281 of them on the MAC stream's data, keep and user bits, which
the vote does not reach because hold buffers stand between them and the
ingress registers. Cells are standard cells without fill, tap and decap cells
and without the macros, and the area is theirs. Leakage is that of the
standard cells, since the 20 macros leak 2.578 mW at every corner by their one
typical view, and the run's leakage is sign-off's at TT with the workload's
pin states. Power is the sustained run's at TT, with the 3 mW that the
specification counts for each 256x64 macro and the 5 mW for each 256x128 macro
added to the macros, as sign-off adds them.

Base revision
-------------

.. table:: Base at 0.8695 ns by unit

   ============= ======= ====== ========= ====== ===== ===== ======== ======== ======== ======== ========
   Unit          Cells   Macros Area      SLVT   LVT   RVT   Leakage  Leakage  Leakage  Power    Of it
                                (um2)     (%)    (%)   (%)   SS (mW)  TT (mW)  run (mW) (mW)     macros
   ============= ======= ====== ========= ====== ===== ===== ======== ======== ======== ======== ========
   u_egress       22,693      0   4,297.5    6.3   8.6  85.0   0.1524   0.0200   0.0258     6.53     0.00
   u_reasm        18,819      8   2,842.9    8.2  11.4  80.4   0.1444   0.0202   0.0273    53.55    49.77
   u_flow_hash    21,837      0   2,608.3   56.7  35.6   7.7   0.9231   0.1471   0.2165     0.79     0.00
   u_ctx_engine    9,211      4   1,686.9    8.2  10.9  80.9   0.0771   0.0106   0.0130    26.60    24.96
   u_flow_lookup   5,636      8   1,056.0    4.9   5.7  89.4   0.0328   0.0042   0.0046    58.77    57.90
   u_flow_cmd      4,633      0     897.9    7.7   6.6  85.6   0.0386   0.0054   0.0057     0.13     0.00
   u_hdr_extract   6,104      0     759.9   23.0  28.8  48.2   0.1097   0.0165   0.0234     0.45     0.00
   u_csum_unit     4,049      0     576.4    5.8  19.0  75.2   0.0217   0.0028   0.0037     0.83     0.00
   u_cfg_regs      3,163      0     485.2    1.6   0.9  97.5   0.0086   0.0009   0.0012     0.53     0.00
   u_rx_fcs        2,579      0     381.3   11.6  17.4  70.9   0.0212   0.0031   0.0042     0.32     0.00
   u_fbus_stage    1,642      0     207.4   10.4  24.7  64.9   0.0213   0.0028   0.0040     0.37     0.00
   u_rx_ingress      435      0     122.1   45.3  29.4  25.3   0.0310   0.0049   0.0050     0.51     0.00
   u_fab_reset         3      0       0.6    0.0   0.0 100.0   0.0000   0.0000   0.0000     0.00     0.00
   u_cfg_reset         3      0       0.6   33.3   0.0  66.7   0.0001   0.0000   0.0000     0.00     0.00
   u_core_reset        3      0       0.6   33.3   0.0  66.7   0.0001   0.0000   0.0000     0.00     0.00
   clock tree      1,770      0     286.9    0.0 100.0   0.0   0.0478   0.0046   0.0057     9.32     0.00
   hold buffers    1,394      0     118.3    0.0   0.0 100.0   0.0018   0.0001   0.0002     0.03     0.00
   tie cells          40      0       1.7    0.0 100.0   0.0   0.0000   0.0000   0.0000     0.00     0.00
   no unit           288      0      21.4    0.0   0.0 100.0   0.0003   0.0000   0.0000     0.01     0.00
   total         104,302     20  16,351.9   18.3  18.1  63.6   1.6321   0.2435   0.3404   158.76   132.63
   ============= ======= ====== ========= ====== ===== ===== ======== ======== ======== ======== ========

The flow hash holds 16% of the cell area, 12,388 of the block's 19,109 SLVT
cells and 57% of the standard cells' leakage at SS. Without the macros the
sustained run draws 26.1 mW, of which the clock tree takes 9.3 mW and the
egress 6.5 mW.

ECO revision
------------

The ECO revision has the same cells in every unit, since its round only
resized and moved 215 instances. Its figures differ from the base's by the
resized cells and by the workload at 0.840 ns.

.. table:: ECO revision at 0.840 ns by unit

   ============= ========= ====== ======== ======== ======== ========
   Unit          Area      SLVT   Leakage  Leakage  Power    Of it
                 (um2)     (%)    SS (mW)  TT (mW)  (mW)     macros
   ============= ========= ====== ======== ======== ======== ========
   u_egress        4,297.5    6.3   0.1524   0.0200     6.76     0.00
   u_reasm         2,843.1    8.2   0.1453   0.0204    54.57    50.65
   u_flow_hash     2,608.5   56.7   0.9236   0.1472     0.81     0.00
   u_ctx_engine    1,687.1    8.3   0.0778   0.0107    27.10    25.41
   u_flow_lookup   1,056.0    4.9   0.0328   0.0042    59.69    58.79
   u_flow_cmd        897.9    7.7   0.0384   0.0054     0.14     0.00
   u_hdr_extract     760.5   25.0   0.1154   0.0175     0.47     0.00
   u_csum_unit       576.4    6.0   0.0221   0.0029     0.86     0.00
   u_cfg_regs        485.2    1.6   0.0086   0.0009     0.55     0.00
   u_rx_fcs          381.3   11.6   0.0212   0.0031     0.33     0.00
   u_fbus_stage      207.4   10.4   0.0213   0.0028     0.37     0.00
   u_rx_ingress      122.1   45.3   0.0310   0.0049     0.53     0.00
   u_fab_reset         0.6    0.0   0.0000   0.0000     0.00     0.00
   u_cfg_reset         0.6   33.3   0.0001   0.0000     0.00     0.00
   u_core_reset        0.6   33.3   0.0001   0.0000     0.00     0.00
   clock tree        286.9    0.0   0.0478   0.0046     9.64     0.00
   hold buffers      118.3    0.0   0.0018   0.0001     0.03     0.00
   tie cells           1.7    0.0   0.0000   0.0000     0.00     0.00
   no unit            21.4    0.0   0.0003   0.0000     0.01     0.00
   total          16,353.2   18.5   1.6399   0.2448   161.88   134.84
   ============= ========= ====== ======== ======== ======== ========

Parts of lookup, reassembly and egress
--------------------------------------

The three units below are split by the first instance or generate scope under
them (``[*]`` joins the copies of a generate loop). Logic without a name gets
its part by a second vote on the finer names, and the few cells whose finer
vote went to another unit are listed as shared. Each part table sums to its
unit's row. In the ECO revision every part's area differs from these by less
than 0.1% and its leakage by 3% at most, so only its power is shown.

.. table:: Parts of u_flow_lookup, u_reasm and u_egress

   ========================= ====== ====== ======== ====== ======== ======== ======== ========
   Part                      Cells  Macros Area     SLVT   Leakage  Leakage  Power    Power
                                           (um2)    (%)    SS (mW)  TT (mW)  base     ECO
                                                                             (mW)     (mW)
   ========================= ====== ====== ======== ====== ======== ======== ======== ========
   **u_flow_lookup**
   unit body                  4,272      0    694.0    6.2   0.0258   0.0035     0.82     0.85
   g_queue[*] (requests)      1,149      0    341.3    0.6   0.0056   0.0006     0.03     0.03
   g_way[*] (key macros)        187      8     15.8    0.0   0.0003   0.0000    57.92    58.81
   shared with other units       23      0      3.2    0.0   0.0001   0.0000     0.00     0.00
   u_read_gate, u_write_gate      5      0      1.7   40.0   0.0011   0.0002     0.00     0.00
   total                      5,636      8  1,056.0    4.9   0.0328   0.0042    58.77    59.69
   **u_reasm**
   u_check                    3,847      0    585.8    6.5   0.0231   0.0031     1.03     1.06
   g_context[*]               3,517      0    559.9    4.5   0.0247   0.0033     0.01     0.01
   u_write                    3,311      0    483.2    4.7   0.0171   0.0022     0.68     0.70
   u_deliver                  2,099      0    288.2   28.0   0.0421   0.0065     0.37     0.38
   u_ring                     1,718      0    287.4    1.9   0.0058   0.0007     0.67     0.70
   u_pages                    1,653      0    251.6    6.6   0.0102   0.0014     0.43     0.44
   u_read                     1,283      0    216.1    7.6   0.0119   0.0017     0.43     0.45
   u_commit                     778      0    103.1   12.2   0.0062   0.0009     0.07     0.07
   u_timeout                    242      0     33.4   16.1   0.0022   0.0003     0.08     0.08
   g_bank[*] (buffer macros)    317      8     24.1    1.9   0.0006   0.0001    49.77    50.65
   unit body                     48      0      9.5    6.2   0.0005   0.0001     0.02     0.02
   shared with other units        6      0      0.6   16.7   0.0001   0.0000     0.00     0.00
   total                     18,819      8  2,842.9    8.2   0.1444   0.0202    53.55    54.57
   **u_egress**
   g_stage[*] (chain)         7,053      0  1,404.1    0.4   0.0219   0.0023     4.92     5.09
   unit body                  3,722      0    557.4    5.1   0.0184   0.0024     0.43     0.45
   u_pay                      3,072      0    496.2   12.8   0.0312   0.0041     0.50     0.51
   u_lines                    2,424      0    446.2    2.9   0.0119   0.0015     0.01     0.01
   u_entry                    1,741      0    439.5   19.2   0.0189   0.0027     0.19     0.19
   u_frame_dsc                1,034      0    306.2    2.4   0.0082   0.0010     0.05     0.05
   u_dsc                      1,901      0    248.3   15.3   0.0215   0.0031     0.24     0.24
   u_hdr                        565      0    171.9    5.3   0.0099   0.0014     0.06     0.06
   u_reasm_dsc                  422      0    104.7    3.1   0.0028   0.0003     0.01     0.01
   u_order                      474      0     63.5    5.9   0.0028   0.0004     0.09     0.09
   u_res                        174      0     35.1   13.2   0.0028   0.0004     0.03     0.03
   u_reasm_pay                   89      0     21.2   10.1   0.0015   0.0002     0.01     0.01
   shared with other units       18      0      2.1    0.0   0.0000   0.0000     0.00     0.00
   u_plan_gate, u_out_gate        4      0      1.2   50.0   0.0006   0.0001     0.00     0.00
   total                     22,693      0  4,297.5    6.3   0.1524   0.0200     6.53     6.76
   ========================= ====== ====== ======== ====== ======== ======== ======== ========

Totals against sign-off
-----------------------

The per-instance table of a sign-off run sums to 90.76 mW (base) and
93.88 mW (ECO). Sign-off adds 68 mW for the macros (16 x 3 mW and 4 x 5 mW),
which the script reads from the locked limits, so its totals meet sign-off's.
The cell area of sign-off is that of the standard cells with the 40 tie cells
and without taps, as the table counts it.

.. table:: Totals against r24

   ============================= ========== ========== ========== ==========
   Figure                        Base here  Base r24   ECO here   ECO r24
   ============================= ========== ========== ========== ==========
   cells as placed               104,302    104,302    104,302    104,302
   cell area (um2)               16,351.92  16,351.92  16,353.19  16,353.19
   power (mW)                    158.76     158.8      161.88     161.9
   of it macros (mW)             132.63     132.6      134.84     134.8
   leakage in the run, TT (mW)   2.918      2.9        2.920      2.9
   leakage without activity, TT  2.822      \-         2.823      \-
   leakage without activity, SS  4.210      \-         4.218      \-
   ============================= ========== ========== ========== ==========

::

   area_by_unit: cells 104,302 here, 104,302 in the DEF, 0.000% apart: ok
   area_by_unit: cells 104,302 here, 104,302 in sign-off, 0.000% apart: ok
   area_by_unit: cell area um2 16,351.92 here, 16,351.92 in sign-off, 0.000% apart: ok
   area_by_unit: power mW 158.76 here, 158.76 in sign-off, 0.000% apart: ok
   area_by_unit: macro power mW 132.63 here, 132.63 in sign-off, 0.000% apart: ok
   area_by_unit: leakage in the run 2.9184 mW, sign-off 2.9184 mW; here at SS 4.2101 mW, TT 2.8215 mW

Leakage without activity reads lower at TT than sign-off's (0.244 mW against
0.340 mW for the standard cells) because the kit's cells leak by the state of
their pins, and without activity the states are the timer's default
probabilities rather than the workload's (the 2,433 XOR2x1 cells, for example,
leak 0.023 mW without activity and 0.039 mW in the run). The SS figures are
taken the same way, so they compare units with each other rather than give the
workload's leakage at SS.

Logic beyond function
---------------------

Each unit below was read in the RTL of 9dd3208, and the routed netlist of the
base (``build/flow/final/palmas_toe.v``) was searched once for flops whose D
input is a tie cell, flops whose output feeds only scan inputs, and flops
with the same D and clock as another. Synthesis keeps every register (r01),
so a register that the RTL leaves constant or duplicated is placed. The
search found 40 flops tied to a constant (38 event bits, ``u_egress.plan[50]``
and ``u_reasm.u_check.c_merged[22]``), none without a load, and 10 with a
twin. That search was a one-off script in the build folder and is not part of
the project; the names below can be found in the netlist.

Flow hash: yes, most of the unit. ``rtl/flow_hash.sv`` forms all 32 bits of
the established Toeplitz hash of the 288-bit string in the cycle of
``hdr_valid`` (lines 22 to 28 and 65) and registers them in ``req`` (lines 88
and 89). Only bits 7:0 are needed that soon: ``flow_lookup`` loads them into
the key macros' address register in the cycle that the request arrives, when
its queue is empty (``rtl/flow_lookup.sv`` line 297), while bits 31:8 go no
further than ``slot_hash`` (line 169) and ``res.hash`` at the end of the
slot's phase 2 (line 498), three cycles later at the earliest, and from there
into the descriptor (``rtl/ctx_engine.sv`` line 526). Of the 9,216 key-bit
products of the array, the 2,304 of bits 7:0 are needed in the ``hdr_t``
cycle. The whole array is built to settle in that cycle: the unit holds 21,837
cells, 57% of them SLVT, and r01's latest path ran through it. Formed this
early, bits 31:8 also ride in 144 flops on their way to the result (24 in
``req``, 96 in the four request queue entries and 24 in ``slot_hash``). The
listening bucket (line 66) is small, since 246 of its 288 inputs are constant.

Context engine: yes, 128 flops. ``dsc`` and ``dgram_done.descriptor`` take the
same 128-bit descriptor on every ``result_go`` (``rtl/ctx_engine.sv`` lines
559 to 567). ``dsc_valid`` and ``dgram_done_valid`` never rise together (lines
547 and 548), and each receiver takes its copy in that cycle
(``rtl/egress.sv`` lines 662 and 663, ``rtl/reasm_deliver.sv`` lines 345 and
346), so one register can serve both. The netlist holds both sets of 128 flops
(about 47 um2 without their load logic). No other excess was found in the
unit.

Egress, lookup and reassembly: 38 constant flops. Each unit registers the
whole 16-bit event vector although it drives 2, 3 and 5 of its bits
(``rtl/egress.sv`` lines 714 to 722, ``rtl/flow_lookup.sv`` lines 477 to 490,
``rtl/reasm.sv`` lines 452 to 462), so 14, 13 and 11 flops hold 0, each fed by
a tie cell (about 16 um2 in all). Beyond these, and the hash bits that the
lookup carries, neither the lookup nor the egress shows logic beyond its
function. The egress's decision chain is 12 stages of 264 flops
(``rtl/egress.sv`` lines 178 to 209), 7,053 cells and 1,404 um2, the buffer
that holds a frame until its plan is known. Every stage loads on every advance
(line 184), so the chain draws 4.92 mW, the most of any logic but the clock
tree. Whether 12 stages are more than the decision's latency needs was not
measured here.

Reassembly: nine flops beyond its function. ``u_check`` keeps ``b_last``
beside ``b_end_m1``, which holds the same value in bytes
(``rtl/reasm_check.sv`` lines 229 and 232), and nine of those flops have the
same D and clock as others (3 um2). Nothing else was found: the four contexts
hold 214 flops each (``rtl/reasm_pkg.sv`` lines 43 to 54) for the fields that
the specification keeps per context.

Flow commands: no logic beyond its function found. ``command_data`` (255
flops) copies the command data when a command starts, so that a cfg reset
drops only the answer (``rtl/flow_cmd.sv`` lines 71 to 74 and 106 to 111), and
the 16 counters are 32 bits wide as the interface manual's counter table
states.

Checksums: no logic beyond its function found. The unit reads the first beat's
Ethernet and IP layout itself, for both tag cases at once
(``rtl/csum_unit.sv`` lines 145 to 174), because the header record comes after
the beats it sums.

The header extractor, FCS, ingress, register block and pass-through stage were
not read beyond the netlist search, which found one flop pair in the header
extractor (``hdr_fields[54]`` and ``hdr_fields[46]``) and nothing else.

Checks of the script
--------------------

The script stops with a message and a non-zero exit on a missing file, a
line of a table or a DEF section that it can't parse, an instance of the DEF
(fill, tap and decap cells aside) missing from the power table or a leakage
table, an instance with another cell there, a sign-off run at another period,
or a total more than 0.5% from sign-off's. ``make area-fault`` runs it on a
copy of the power table cut at 30 MB, which it must fail. It failed on both
revisions::

   area_by_unit: .../area/base/fault/power/instances.tsv:591235: 2 fields where the header has 6
   area-fault: the table failed on a truncated power file, as it must

The ECO layout with the base's run folder failed on the period (0.8695 ns,
not 0.84 ns) and, with the period given as 0.8695, on 389 instances with
another cell. Limits with 2.9 mW for a 256x64 macro failed on the totals
(``power mW 157.16 here, 158.76 in sign-off, 1.008% apart``), and a DEF cut
short failed on its missing ``END DESIGN``.

Not checked
-----------

Leakage and power of the macros rest on their typical-only Liberty and the
power that the specification counts, so they are estimates. SS and TT leakage
were taken without activity (see above). The unit of unnamed logic is the
picture's vote, which stops at hold buffers. The netlist search for constant
and twin flops ran on the base only, whose logic the ECO revision shares. The
egress chain's needed depth and the five units named above were not studied.
