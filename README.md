# Palmas-TOE

Palmas-TOE is the receive-path TCP/IP offload slice of a 200GbE SmartNIC
port: one flat ASAP7 block, `palmas_toe`, with 20 SRAM macros. It takes the
MAC's frames on a 256-bit AXI4-Stream, checks the FCS and the IP and TCP/UDP
checksums, finds each packet's flow in a 256-bucket, four-way flow table,
checks and rewrites the flow's receive state, reassembles IPv4 fragments, and
hands payload and a 128-bit completion descriptor to host DMA. It ships in two
revisions with the same RTL, macros, pins and grid: the base at 1.15 GHz
(0.8695 ns), and an ECO revision at 1.19 GHz (0.840 ns), reached by timing ECO
rounds on the routed base, which carries line rate at 64-byte frames.

![release 1.0's routed base by unit, macros labelled](runs/layout_r21.png)

**Status.** The released design is release 1.0, commit 0cc7b6b (RTL
9dd3208). One `make signoff RELEASE=1` in a fresh clone of that commit, with
an empty build folder, rebuilt the base and the ECO revision to GDS and ran the
whole sign-off of each with the release bars: both ended SIGNOFF PASS (run
r24), and the own scripts and the port register check passed on each. A clone
of 0cc7b6b rebuilds and signs off release 1.0 as before; the later commits do
not change it.

Revision 1.1 is work in progress and is not released. Its RTL, frozen at
0c16dd1 (RTL freeze 1.1), hashes each packet in its lookup slot instead of in
the cycle of its header, which takes the flow hash from 19,426 to 7,799 cells
and the whole synthesis from 89,209 to 79,685. Its outline is 3.2% smaller. The
base of 1.1 was routed to GDS and its whole sign-off with `--record` ended
SIGNOFF PASS (run r29, RTL 0c16dd1 with the flow at e007a1a), and the ECO
rounds reached 0.840 ns on it in one round (run r30). The figures of 1.1 below
come from those two runs.

![revision 1.1's routed base by unit, the flow hash shaded apart from the rest of flow_lookup](runs/layout_r29.png)

## Targets and results

| Target | Limit | 1.0 base, 0.8695 ns | 1.0 ECO, 0.840 ns | 1.1 base, 0.8695 ns | 1.1 ECO, 0.840 ns |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | PASS at release, 29 checks (r24) | PASS at release, 30 checks (r24) | SIGNOFF PASS with `--record`, 28 checks (r29) | not run |
| Setup at SS | 0 | +29.2 ps (r24) | +20.7 ps (r24) | +24.2 ps (r29) | +17.0 ps, round 1 (r30) |
| Hold at FF, both modes | 0 | +3.2 ps (r24) | +3.1 ps (r24) | +5.0 ps (r29) | +5.0 ps, func (r30) |
| Sustained throughput, 64-byte frames | 4 cycles a packet | 4.00 (r24) | 4.00, gate-level (r24) | 4.00 (r29) | not run |
| Descriptor latency from last beat | at most 12 cycles | 10 (r24) | 10, gate-level (r24) | 10 (r29) | not run |
| Line rate at 64-byte frames | 297.6 Mpps | line rate from 67 bytes | 297.6 Mpps | line rate from 67 bytes | 297.6 Mpps if signed off |
| Changed instances against the base | at most 3% | \- | 215, 0.217% (r24) | \- | 176, 0.188% (r30) |
| Equivalence with the base | proved each round | \- | proved (r24) | \- | proved, round 1 (r30) |
| SLVT share of cells | at most 32% | 18.3% (r24) | 18.5% (r24) | 10.1% (r29) | 10.2% (r30) |
| Registers on port paths from mean arrival | 5% of the period | 36.7 of 43.5 ps (r24) | 36.7 of 42.0 ps (r24) | 27.2 of 43.5 ps (r29) | not run |
| Power of the sustained run (estimate) | none | 158.8 mW (r24) | 161.9 mW (r24) | 158.2 mW, 132.6 of it macros (r29) | not run |
| Static IR drop (estimate) | at most 3% a rail | 0.99% (r24) | 1.03% (r24) | 1.19% (r29) | not run |
| Die area | at most 62,574 um2 (limits); 60,556 um2 (1.1 goal) | 62,574 um2 | 62,574 um2 | 60,556 um2 (r29) | 60,556 um2, frozen |
| Cells as placed | about 109,000 (corrected plan) | 104,302 (r24) | 104,302 (r24) | 93,835 (r29) | 93,835, none added (r30) |
| Hold buffers | none | 1,394 (r21) | 1,394 (r23) | 886 (r29) | none added (r30) |
| Line and branch coverage | at least 90% | 99.7%, 99.3% (r24) | 99.7%, 99.3% (r24) | 99.7%, 99.2% (r29) | same RTL |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (r24) | 28 of 30, 19 of 20 (r24) | 27 of 30, 19 of 20 (r29) | same RTL |
| DRC, router violations | 0 | 0, 0 (r24) | 0, 0 (r24) | 0, 0 (r29) | 0 router (r30) |

Release 1.0's figures come from r24, the release run of both revisions from
one fresh clone of 0cc7b6b (`runs/r24_release.rst`), with the layouts of r21
to r23. Revision 1.1's come from r29, the base's whole sign-off with `--record`
(`runs/r29_signoff_1_1.rst`), and r30, its ECO rounds on sign-off's own
extraction, of which no whole sign-off has run (`runs/r30_eco_1_1.rst`).
`runs/signoff.csv` now holds r29's figures for the base and still holds r24's
for the ECO revision. Power, drop and the paths through the SRAMs rest on the
SRAMs' typical-only Liberty, so they are estimates.

Release 1.0 against 1.1, by unit and in total (runs r25 and r29):

| Figure | 1.0 base | 1.0 ECO | 1.1 base | 1.1 ECO |
|---|---|---|---|---|
| Synthesized cells | 89,209 | 89,209 | 79,685 | 79,685 |
| Cells as placed | 104,302 | 104,302 | 93,835 | 93,835 |
| Flow hash, lookup and request former, as placed | 27,473 | 27,473 | 17,279 | 17,279 |
| Standard-cell area | 16,352 um2 | 16,353 um2 | 15,168 um2 | not measured |
| Die area | 62,574 um2 | 62,574 um2 | 60,556 um2 | 60,556 um2 |
| Hold buffers | 1,394 | 1,394 | 886 | 886 |
| Leakage of the cells at SS, no activity | 1.63 mW | \- | 0.92 mW | \- |
| Sustained-run power | 158.8 mW | 161.9 mW | 158.2 mW | not run |
| Setup at SS | +29.2 ps | +20.7 ps | +24.2 ps | +17.0 ps |
| Hold at FF | +3.2 ps | +3.1 ps | +5.0 ps | +5.0 ps |

## What is closed and what is open

Closed in release 1.0 (r24): the specification, interface, microarchitecture
and verification manuals, the reference model and the Murphi models, the
design review (DR-1 to DR-20), the testbench with coverage and mutants,
constraints by mode, the flow from synthesis to GDS, the ECO revision at
0.840 ns, both revisions' whole sign-off at the release bars, and their
hand-off views.

Closed for revision 1.1:

- The report of release 1.0 by unit (r25, `make area-report`): cells, area,
  leakage at SS and TT and the sustained run's power of every unit, and the
  logic beyond function found in the flow hash, the context engine and the
  event registers.
- The flow hash reworked (microarchitecture manual, Flow hash) with its unit
  tests (`make unit-hash`, `make unit-hash-faults`) and the review cases
  DR-21 to DR-23 in the review table; the duplicate descriptor register and
  27 constant event registers removed.
- RTL freeze 1.1 at 0c16dd1, with every locked bench run passing, coverage
  and mutants over their bars and the same four survivors as 1.0 (r28).
- The outline derived from the freeze's synthesis (`scripts/outline.py`, the
  specification's Floorplan section), held by the CI floorplan check and by
  the project's sign-off configuration as a die-area goal.
- DR-18: cfg_clk balanced to core_clk at the registers that cross; the
  worst cfg_clk to core_clk hold at FF goes from +5.3 ps in 1.0 to
  +7.1 ps in r29, with core_clk to cfg_clk at +16.7 ps in r29.
- The base of 1.1 routed to GDS with its whole sign-off recorded (r29), and
  the ECO rounds to 0.840 ns on it (r30: one round, 176 changed instances,
  proved equal to the RTL and to the base).

Open:

- Release of 1.1: the locked limits still hold release 1.0's die area as their
  goal (62,574 um2), and DR-24 asks that they take 1.1's outline before the
  release runs. Until then the project's configuration holds it (60,556 um2,
  met in r29), and no release run of 1.1 has been made.
- The ECO revision of 1.1 has its round, proofs and timing on sign-off's
  extraction (r30), but no whole sign-off, and 1.1's hand-off views are not
  written. No fresh clone has run `make signoff` for 1.1.
- `REASM_CONTEXTS` stays 4. With the smaller hash, 8 contexts (the planned
  count) would come nearer the planned size, but the locked case files are
  generated for four contexts, and four runs of the locked bench fail with 8
  (r28). It waits for a revision that may regenerate the cases.
- The hash's aim of half its cells: the unit takes 7,799 cells against
  19,426 (40%), but with the request former and the wider request queue and
  command copy that carry the string and the key to the slot, the function
  takes 10,297, 53% (r28).

Weaknesses:

- The wait of SET_KEY for a cycle between two slots' hashes is never taken
  by the locked bench, which writes the key before traffic; only the unit
  test run `key` covers it, and under traffic every write it saw fell in
  phase 2.
- The unit test `unit-lookup` fails its two `fbus_stage` runs, as it did at
  release 1.0, because that bench expects the pass-through to clear in the
  cycle of reset (verification manual, Unit tests of the flow hash).
- Hold at FF is +5.0 ps into an SRAM input with a 50 ps hold time, and the
  flow's 8 ps hold margin is the largest gap between its extraction and
  sign-off's seen so far (7.5 ps).
- The rtl check rests on 20,000 random cycles for 65 of 65,409 compare
  points in the egress's entry registers.
- The mutant figure can read 27 or 28 of 30 on the same RTL and bench, by
  whether the sign-off command's proof that the ctx_engine_fifo survivor
  changes no output ends within its time limit; both meet the bar of 26.

## Using it

The project needs the sign-off command `signoff`, the simulator, the
synthesis and layout tools and the equivalence checker installed on this
machine, and Verilator, OpenROAD, KLayout, Yosys and Python 3.
`tools/README.rst` says which tool runs each step, with their versions.

| Command | Does |
|---|---|
| `make ci` | the CI test: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement and scan, equivalence, the early sign-off run and the floorplan check |
| `make bench` | the testbench runs in Verilator |
| `make unit-hash`, `make unit-hash-faults` | the flow hash's unit tests, and the broken hashes that they must catch; `unit-front`, `unit-lookup`, `unit-egress`, `unit-top` and `unit-reasm` test the other units |
| `make cases` | regenerates the test cases from the reference model |
| `make model` | the Murphi models (needs the `rumur` package) |
| `make place`, `make gds` | the base's flow to placement, or to GDS |
| `make eco-gds` | the ECO revision: rounds on the routed base, each proved equivalent, to GDS |
| `make checks` | the project's own sign-off scripts on the base |
| `make signoff` | both revisions to GDS (the ECO revision's layout built beside the base's sign-off), each one's whole sign-off with `--record` in turn, the own scripts and the port register check on each; `RELEASE=1` runs the release bars instead |
| `make views` | the hand-off views of both revisions in `build/views/base` and `build/views/eco` |
| `make area-report` | cells, area, leakage and power by unit of a finished layout against its sign-off run |
| `make hold-classes`, `make scan-ends`, `make image-units`, `make image-eco` | layout reports: hold buffers by class, scan chain ends, the picture by unit, and the ECO revision's with its changed instances marked |

The test command is `make ci`.

## Documents

- `doc/specification.rst`: clocks, budgets, floorplan, power and test plan, sizing, and the ECO revision
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/microarchitecture.rst`: units, records and timing inside
- `doc/verification.rst`: testbench, case files, runs, unit tests and own scripts
- `doc/models.rst`: the Murphi models
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for the chip team, both revisions' views
- `runs/`: the layout runs and their records
