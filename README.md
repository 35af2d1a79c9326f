# Palmas-TOE

Palmas-TOE is the receive-path TCP/IP offload slice of a 200GbE SmartNIC
port: one flat ASAP7 block, `palmas_toe`, with 20 SRAM macros. It takes the
MAC's frames on a 256-bit AXI4-Stream, checks the FCS and the IP and TCP/UDP
checksums, finds each packet's flow in a 256-bucket, four-way flow table,
checks and rewrites the flow's receive state, reassembles IPv4 fragments, and
hands payload and a 128-bit completion descriptor to host DMA. It ships in
revisions with the same RTL, macros, pins and grid: the base at 1.15 GHz
(0.8695 ns), and an ECO revision at 1.19 GHz (0.840 ns), reached by timing ECO
rounds on the routed base, which carries line rate at 64-byte frames. Release
1.2 adds spare cells to the base layers and a third revision, metal 1.2, which
makes a credit bypass for one customer's host stack in metal alone on the
routed ECO revision.

![base 1.2 by unit, with its spare cell groups, the credit bypass's cluster and the wires of the clock pins and AXI4-Lite readies marked](runs/layout_spares_r40.png)

**Status.** The released design is release 1.1, commit 61ceeaf (RTL
0c16dd1, RTL freeze 1.1). One `make signoff RELEASE=1` in a fresh clone of
that commit, with an empty build folder, rebuilt the base and the ECO revision
to GDS, ran the whole sign-off of each with the release bars, the own scripts
and the port register check, and wrote both revisions' hand-off views: both
ended SIGNOFF PASS and every script passed (run r32,
`runs/r32_release_1_1.rst`). The figures below come from that run.
Release 1.2 is in progress at this commit: its base, ECO and metal revisions
passed their whole sign-offs with `--record` (section Release 1.2, in
progress), and its release run has not been made.

Release 1.0, commit 0cc7b6b (RTL 9dd3208), stays buildable from its commit,
and its release record is run r24. It is signed off against the limits of its
own commit, whose die-area goal is at most 62,574 um2. Its outline
(62,574 um2) does not meet the die-area goal locked for 1.1 (at most
60,556 um2), so its lock check fails against the current locked limits: a
clone of 0cc7b6b checked against them fails `lock` on its limits file.

## Targets and results

| Target | Limit | Base, 0.8695 ns | ECO revision, 0.840 ns |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 30 checks |
| Setup at SS | 0 | +24.2 ps | +17.3 ps |
| Hold at FF, both modes | 0 | +5.0 ps | +5.0 ps |
| Sustained throughput, 64-byte frames | 4 cycles a packet | 4.00 | 4.00 |
| Descriptor latency from last beat | at most 12 cycles | 10 | 10 |
| Line rate at 64-byte frames | 297.6 Mpps | line rate from 67 bytes | 297.6 Mpps |
| Changed instances against the base | at most 3% | \- | 176 instances, 0.188% (0.202% counting a resized and moved cell twice) |
| Equivalence with the base | proved each round | \- | proved, round 1 |
| SLVT share of cells | at most 32% | 10.09% | 10.17% |
| Registers on port paths from mean arrival | 5% of the period | 27.2 of 43.5 ps | 27.2 of 42.0 ps |
| Power of the sustained run (estimate) | none | 158.2 mW, 132.6 of it macros | 161.3 mW |
| Static IR drop (estimate) | at most 3% a rail | 1.19% VDD, 1.04% VSS | 1.23% VDD, 1.08% VSS |
| Die area | at most 60,556 um2 | 60,556 um2 | 60,556 um2 |
| Cells as placed | about 94,000 (plan as measured) | 93,835 | 93,835, none added |
| Line and branch coverage | at least 90% | 99.7%, 99.2% | 99.7%, 99.2% |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| DRC, router violations | 0 | 0, 0 | 0, 0 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written | written |

Power, drop and the paths through the SRAMs rest on the SRAMs' typical-only
Liberty, so they are estimates. The release run matched the figures of the
base's r29 and the ECO revision's r31, both `--record` runs, within the record
check's 2%. `runs/signoff.csv` holds release 1.2's figures (r36 to r38).

Release 1.0 against 1.1, by unit and in total (runs r24, r25 and r32):

| Figure | 1.0 base | 1.0 ECO | 1.1 base | 1.1 ECO |
|---|---|---|---|---|
| Synthesized cells | 89,209 | 89,209 | 79,685 | 79,685 |
| Cells as placed | 104,302 | 104,302 | 93,835 | 93,835 |
| Flow hash, lookup and request former, as placed | 27,473 | 27,473 | 17,279 | 17,279 |
| Standard-cell area | 16,352 um2 | 16,353 um2 | 15,168 um2 | 15,169 um2 |
| Die area | 62,574 um2 | 62,574 um2 | 60,556 um2 | 60,556 um2 |
| Hold buffers | 1,394 | 1,394 | 886 | 886 |
| Leakage of the cells at SS, no activity | 1.63 mW | \- | 0.92 mW | \- |
| Sustained-run power | 158.8 mW | 161.9 mW | 158.2 mW | 161.3 mW |
| Setup at SS | +29.2 ps | +20.7 ps | +24.2 ps | +17.3 ps |
| Hold at FF | +3.2 ps | +3.1 ps | +5.0 ps | +5.0 ps |
| Static drop | 0.99% | 1.03% | 1.19% | 1.23% |

## Release 1.2, in progress

Release 1.2 prepares the base layers for changes in metal alone and makes the
first such change. Spare cells (337 groups of fifteen and a cluster of 36
beside the context engine's update stage) sit in the base layers of every
revision, and a third revision, metal 1.2, makes a credit bypass (context bit
2 becomes `no_credit`, interface manual, Credit bypass) on the routed ECO
revision with spare cells and new wires only. The RTL of all three is
1cf76b3: RTL freeze 1.1 with three mends (a reassembly timeout that could beat
its completing fragment, STATUS bit 1 after a cfg reset, and the AXI4-Lite
readies at a core reset), and the bypass is a patch in `eco/metal` that make
applies to a copy.

Each revision was laid out again from that RTL and ran its whole sign-off
with `--record`, with the own scripts and the port register check, in a
separate checkout: the base by `make signoff` at 96bd4a1 (run r40), the ECO
and metal revisions by `make signoff-eco` and `make signoff-metal` at d51fd95
(r43, r44), whose ECO rounds try the credit bypass on each round's layout.
The figures below come from those runs, and `runs/signoff.csv` holds them.
All three are signed off. Release 1.2 is not released: its one fresh-clone
`make signoff RELEASE=1` with the views has not been run. The layouts of
r36 to r38 (RTL dd828ba) are superseded; their scripts are the ones in the
tree at 136c712. The ECO and metal layouts of r41 and r42 are superseded too;
their scripts, and the committed list of bypass ends that their ECO rounds
read (`eco/credit_bypass_ends.txt`, from r33's trial, which the build no
longer reads), are the ones in the tree at a27545e.

| Target | Limit | Base 1.2 (r40) | ECO 1.2 (r43) | Metal 1.2 (r44) |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| Setup at SS | 0 | +5.5 ps | +10.5 ps | +10.5 ps |
| Hold at FF, both modes | 0 | +1.9 ps | +1.2 ps | +1.2 ps |
| Port registers from mean arrival, SS | 5% of the period | 20.3 of 43.5 ps | 20.4 of 42.0 ps | 20.4 of 42.0 ps |
| AXI4-Lite readies from the reset's falling-edge flop, SS | 45% output budget | +165.9 ps (flow's extraction) | same cells | same cells |
| Sustained throughput, 64-byte frames | 4 cycles a packet | 4.00 | 4.00 | 4.00 |
| Descriptor latency from last beat | at most 12 cycles | 10 | 10 | 10 |
| Changed instances against the start | at most 3% (ECO) | \- | 366, 0.368% (round 2) | none: 20 spares rewired, 55 nets rerouted |
| Frozen against the start | as configured | \- | pass (logic, pins, pin order, outline, M8 and M9) | pass (base layers, pins, pin order, outline, M8 and M9) |
| Equivalence | proved | \- | RTL and base, proved | patched RTL, proved |
| Credit bypass tried on the revision, SS | met, no pin over a limit | \- | +10.4 ps, worst credit end +20.7 ps (trial of round 2) | the same layout |
| SLVT share of cells | at most 32% | 12.17% | 12.25% | 12.25% |
| Power of the sustained run (estimate) | none | 158.6 mW | 161.7 mW | 161.7 mW |
| Static IR drop (estimate) | at most 3% a rail | 1.31% VDD, 0.91% VSS | 1.36% VDD, 0.94% VSS | 1.36% VDD, 0.94% VSS |
| Spare cells | a 30-gate fix within 25 um | 5,055 cells in 337 groups and the cluster of 36 | same | 20 used |
| Cells as placed | about 94,000 (plan as measured) | 99,522 | 99,524 | 99,524 |
| Line and branch coverage | at least 90% | 99.7%, 99.1% | 99.7%, 99.1% | 99.7%, 99.1% |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| DRC, router violations | 0 | 0, 0 | 0, 0 | 0, 0 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | not written | not written | not written |

Closed in release 1.2:

- Spare cells placed after global placement by `flow/spares.tcl`, found by
  query, inputs tied, outputs open, gates dont_touch, flops free with their
  clock tied and outside the chains; the scan and floorplan checks count them
  apart and each new check fails on its bad inputs (DR-30, DR-32).
- The credit bypass as patches to the RTL, the reference model and the case
  generator, with three no_credit case folders that the metal design file
  names in place of the runs they extend; every no_credit run and case fails
  on the unpatched RTL (DR-33).
- The metal stage (`eco/metal.tcl`): 20 spares rewired and 55 nets rerouted
  on ECO 1.2 with no router violation, the select through a spare buffer
  beside its register and one for each group of gates, dont_touch cleared on
  exactly the spares used (DR-34), the netlist proved equal to the patched
  RTL, and sign-off's frozen check passing against ECO 1.2 (r44).
- Room for the bypass in the ECO rounds (DR-31): the bypass is tried on the
  layout of each round (made in metal on a copy, timed on sign-off's
  extraction), and the next round holds the ends that it slows to their
  delays and buffers the nets that it leaves over a limit. A round is the ECO
  revision only when the bypass tried on it meets too, so metal 1.2 is the
  layout that its trial timed (the same DEF). On r40's base, round 1 met
  alone but its trial missed by 7.8 ps, and round 2 meets with the bypass at
  +10.4 ps (r43). `make ci` runs the verdict scripts' fault cases.
- The base's port registers: the clock tree stage gives a feed net at most two
  SRAM clock buffers and a BUFx12f driver at least (r33, r39); 20.3 ps in r40.
- The three RTL faults: a reassembly context that timed out while its
  completing fragment awaited its verdict aborted the whole datagram, STATUS
  bit 1 read clear after a cfg reset while the core still ran a command, and
  the AXI4-Lite slave took a core-bound transfer at the edge at which the core
  enters reset or up to two edges after it (and the data of a CMD write whose
  address came before the reset anywhere in it). Each is mended at its cause
  and has a test that fails on the RTL before the mend: the reassembly unit
  bench's run `verdict_timeout` (`make unit-reasm`), a section of the case
  `reset_cfg` on the locked bench, and the core reset unit bench (`make
  unit-core-reset`, 512 scenarios in six runs, also an extra bench of the
  sign-off configurations, so that coverage and mutants run it). The slave
  samples the core reset itself on both cfg_clk edges (`palmas_reset_port`),
  with one flop clocked from the cfg_clk pin to meet the 45% output budget
  (r39, r40; DR-35 to DR-37).
- The flow keeps a buffer at every input port and repairs hold at the SRAM
  inputs 6 ps further past met, after r39 failed sign-off on both (26 ports
  without a buffer, -1.7 ps of hold at a key macro's write data).
- The ECO rounds' buffer pass aims at met, after it had changed 11% of the
  block on r40 for one end left at -0.04 ps; round 2 then meets with 0.336%.
- The interface manual's rules that were false or missing (INSTALL and REMOVE
  waits, descriptor latency, resets, pages, the timeout window, the readies at
  a core reset and more), with the microarchitecture manual and the
  specification in line.
- `scan_out` low in the RTL: the core reset unit bench drives `scan_in` from
  an LFSR and fails at any edge at which `scan_out` is not low, `make
  unit-core-reset-faults` shows it failing on a copy of the RTL that ties
  `scan_out` high, and `make ci` runs both (step `ci-core-reset`).

Open in release 1.2:

- No release run: the fresh-clone `make signoff RELEASE=1` that rebuilds the
  three revisions, signs them off at the release bars and writes their views.
- The spare flops come out of placement as RVT, since they are not
  dont_touch.

## What is closed and what is open

Closed in release 1.0 (r24): the specification, interface, microarchitecture
and verification manuals, the reference model and the Murphi models, the
design review (DR-1 to DR-20), the testbench with coverage and mutants,
constraints by mode, the flow from synthesis to GDS, the ECO revision at
0.840 ns, both revisions' whole sign-off at the release bars, and their
hand-off views.

Closed in release 1.1 (r32):

- The flow hash reworked to hash each request in its lookup slot, with its
  unit tests and the review cases DR-21 to DR-23; the flow hash from 19,426
  to 7,799 cells, the whole synthesis from 89,209 to 79,685 (r25, r28).
- RTL freeze 1.1 at 0c16dd1, its outline (3.2% smaller) in the locked limits
  as the die-area goal (DR-24), and cfg_clk balanced at the crossing
  registers (DR-18).
- Both revisions signed off with `--record` (r29, r31) and then together at
  the release bars from one fresh clone, with the own scripts, the port
  register check and the hand-off views (r32).
- The findings of the review of 1.1 (DR-25 to DR-29): the pass-through's
  reset written edge by edge and its unit bench passing (`make unit-lookup`,
  `make unit-fbus-faults`); SET_KEY tested in every phase of a slot, between
  slots, under core and cfg resets and the 32-slot override, with its answer
  timed from the AXI4-Lite write (`make unit-hash`, `make unit-hash-faults`);
  the Sizing section corrected; hold at the SRAM inputs measured in the flow
  and in sign-off (`make sram-hold`); the hold buffers by cause and the
  minimum input delay of each interface in the integration notes (`make
  hold-classes`, `make hold-ports`).

Open:

- The hash's aim of half its cells: the unit takes 7,799 cells against 19,426
  (40%), but with the request former and the wider request queue and command
  copy the function takes 10,297, 53% (r28).

Weaknesses:

- The base's release run did not judge the lock: the clone had no lock folder
  beside it when the call started, so that check reported nothing to compare.
  The folder was put beside the clone before the ECO revision's run, which
  judged the lock and passed, and the base configuration's lock check, run
  alone on the same clone, passed (r32).

- `REASM_CONTEXTS` is 4, the least of the accepted range, because every count
  lies above the first estimate of about 50,000 cells. The case files are
  generated for four contexts, so counts 6 to 10 are not verified (four runs
  fail at 8, r28).

- Hold at FF is +5.0 ps into a key macro's write data in both revisions.
  The flow reads at most 6 ps more than sign-off at SRAM inputs within 30 ps
  of met (r32), under its 8 ps margin, and up to 9.5 ps more on ends
  with more slack.
- The rtl check rests on 20,000 random cycles for 67 of 65,409 compare
  points in the egress's entry registers (r36; 65 in release 1.1).
- The mutant figure can read 27 or 28 of 30 on the same RTL and bench, by
  whether the sign-off command's proof that the ctx_engine_fifo survivor
  changes no output ends within its time limit; both meet the bar of 26.
- The SET_KEY wait is never taken by the locked bench, which writes the key
  before traffic; the unit test covers it, and reaches a key write in phase
  3 only twice and a slot start from rest 7 times a seed.
- The MAC stream's inputs carry 677 hold buffers, because every input is
  closed against a minimum input delay of 0 (integration notes).
- The descriptor of a one-beat frame that ends one to three cycles after the
  previous frame leaves 13 cycles after its last beat, four after the previous
  descriptor, as the interface manual states; the requirement bounds the
  latency only without contention. That frames of two beats or more never
  exceed 12 rests on the slot timing and on simulation of 538,396 frames, not
  on a proof.
- The reassembly mend's test is a run of the unit bench, since the case
  generator refuses fragments near a context's timeout; sign-off's bench check
  does not run it.
- The core reset unit bench counts for coverage and mutants as an extra bench,
  but sign-off's bench check runs only the locked bench, and at a release the
  extra bench does not count. It is the one test that holds `scan_out` low in
  the RTL: the locked bench does not read the port, and could not hold it low,
  since sign-off runs it on the stitched netlist too, where `scan_out` carries
  each chain's last flop in functional mode.
- That the AXI4-Lite slave never sees a core reset later than the core rests
  on clock arrival (its first stages sample 165 ps after the core's at FF,
  r40), which the port register check holds to 20 ps, not on timing analysis.
  The 100 ps allowance on cfg_clk's duty cycle is not timed either.
- A core reset pulse of one or two edges, shorter than the interface manual
  allows, can let a core-bound transfer in two edges after the core enters
  reset (DR-38, not tested).
- A round's trial is judged by the flow's timer on sign-off's extraction of
  the trial copy, not by the sign-off command; the metal revision's whole
  sign-off is the judge: on round 2 the trial read +10.4 ps at SS and
  sign-off +10.5 ps (r43, r44).
- Each trial costs a sign-off extraction of its copy (about 20 minutes), so
  the ECO rounds on r40's base, with three trials, took 97 minutes.
- A net that a trial finds over a limit is buffered in the next round and the
  buffer stays dont_touch in later rounds (one net, `payload_length[14]`, in
  r43). A bypass net of its own over a limit cannot be mended by a round: its
  trial then misses in every round and the rounds end without an ECO
  revision.

## Using it

The project needs the sign-off command `signoff`, the simulator, the
synthesis and layout tools and the equivalence checker installed on this
machine, and Verilator, OpenROAD, KLayout, Yosys and Python 3.
`tools/README.rst` says which tool runs each step, with their versions.

| Command | Does |
|---|---|
| `make ci` | the CI test: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement and scan, equivalence, the early sign-off run, the floorplan check, the fault cases of the scripts that judge the bypass's trial in the ECO rounds, and the core reset unit bench with its fault |
| `make bench` | the testbench runs in Verilator |
| `make unit-hash`, `make unit-hash-faults` | the flow hash's unit tests, and the broken hashes that they must catch; `unit-front`, `unit-lookup`, `unit-egress`, `unit-top`, `unit-reasm` and `unit-core-reset` test the other units and the core reset, `unit-fbus-faults` the pass-through bench on broken stages, and `unit-core-reset-faults` the core reset bench on RTL that ties `scan_out` high |
| `make cases` | regenerates the test cases from the reference model |
| `make model` | the Murphi models (needs the `rumur` package) |
| `make place`, `make gds` | the base's flow to placement, or to GDS |
| `make eco-gds` | the ECO revision: rounds on the routed base, each proved equivalent and each with the credit bypass tried on a copy of it, to GDS |
| `make metal-source`, `make metal-bench`, `make metal-bench-unpatched`, `make metal-line-rate` | the credit bypass patched into copies of the RTL and model, the locked bench on the patched RTL with the metal design file's runs, the no_credit runs on the unpatched RTL (each must fail), and the line rate of the no_credit case |
| `make metal-gds`, `make metal-equivalence`, `make credit-trial` | the metal revision: spares rewired on the routed ECO revision, to GDS; its netlist proved equal to the patched RTL; the trial of the bypass on each ECO round, with the ends it slows and its verdict |
| `make checks` | the project's own sign-off scripts on the base |
| `make signoff` | the three revisions to GDS (the ECO and metal layouts built beside the base's sign-off), each one's whole sign-off with `--record` (the ECO and metal ones side by side), the own scripts and the port register check on each, then the hand-off views; `RELEASE=1` runs the release bars instead |
| `make views` | the hand-off views of each revision in `build/views/base`, `build/views/eco` and `build/views/metal` |
| `make area-report` | cells, area, leakage and power by unit of a finished layout against its sign-off run |
| `make hold-classes`, `make hold-ports`, `make sram-hold`, `make scan-ends`, `make image-units`, `make image-eco`, `make image-spares`, `make image-metal` | layout reports: hold buffers by class, each interface's input hold buffers and the minimum input delay that would remove them, the flow's and sign-off's hold at every SRAM input, scan chain ends, the picture by unit, the ECO revision's with its changed instances marked, the base with its spare cells, and the metal revision with its changed nets |

The test command is `make ci`.

## Documents

- `doc/specification.rst`: clocks, budgets, floorplan, spare cells, power and test plan, sizing, and the ECO and metal revisions
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/microarchitecture.rst`: units, records and timing inside
- `doc/verification.rst`: testbench, case files, runs, unit tests and own scripts
- `doc/models.rst`: the Murphi models
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for the chip team, each revision's views
- `runs/`: the layout runs and their records
