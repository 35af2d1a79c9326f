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

![the routed base by unit, macros labelled](runs/layout_r21.png)

**Status.** Release 1.0 is commit 0cc7b6b. One `make signoff RELEASE=1` in
a fresh clone of it, with an empty build folder, rebuilt the base and the ECO
revision to GDS and ran the whole sign-off of each with the release bars:
both ended SIGNOFF PASS (run r24: the base 29 checks, the ECO revision 30),
and the own scripts and the port register check passed on each. A whole
`--record` run of the ECO revision on the same layout then also passed. The layouts
came out with the DEF checksums of r22 (the frozen base) and r23 (the ECO
revision's round 1), so the figures below hold for the GDS that `make`
rebuilds. Commits after 0cc7b6b add only records, documents, this README and
a picture option. The RTL is frozen at 9dd3208.

![the ECO revision by unit, macros labelled, its changed instances in red](runs/layout_eco_r24.png)

## Targets and results

| Target | Limit | Base, 0.8695 ns | ECO, 0.840 ns |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS at release, 29 checks (r24); with `--record`, 28 (r22) | SIGNOFF PASS at release, 30 checks, and with `--record`, 29 (both r24) |
| Setup at SS | 0 | +29.2 ps (r24) | +20.7 ps (r24) |
| Hold at FF, both modes | 0 | +3.2 ps (r24) | +3.1 ps (r24) |
| Sustained throughput, 64-byte frames | 4 cycles a packet | 4.00 (bench and gate-level, r24) | 4.00 (gate-level runs of the final netlist, r24) |
| Descriptor latency from last beat | at most 12 cycles | 10 (r24) | 10 (gate-level, r24) |
| Line rate at 64-byte frames | 297.6 Mpps | 287.5 Mpps, line rate from 67 bytes | 297.6 Mpps, 64-byte frames at 4 cycles a packet |
| Changed instances against the base | at most 3% | \- | 215, 0.217% (r24) |
| Equivalence with the frozen base | proved each round | \- | proved, round 1 (r24, as r23) |
| SLVT share of cells | at most 32% | 18.3% (r24) | 18.5% (r24) |
| Registers on port paths from mean arrival | 5% of the period | 36.7 ps of 43.5 (r24) | 36.7 ps of 42.0 (r24) |
| Power of the sustained run (estimate) | none | 158.8 mW, 132.6 of it macros (r24) | 161.9 mW, 134.8 of it macros (r24) |
| Static IR drop (estimate) | at most 3% a rail | 0.99% (r24) | 1.03% (r24) |
| Die area | at most 62,574 um2 | 62,574 um2 (r24) | 62,574 um2, frozen (r24) |
| Cells as placed | about 109,000 (corrected plan) | 104,302 (r24) | 104,302, none added (r24) |
| Hold buffers | none | 1,394 (r21, was 5,972 in r19) | 1,394, none added (r23) |
| Line and branch coverage | at least 90% | 99.7%, 99.3% (r24) | 99.7%, 99.3% (r24) |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (r24) | 28 of 30, 19 of 20 (r24) |
| DRC, router violations | 0 | 0, 0 (r24) | 0, 0 (r24) |

Every figure comes from the layouts built at 0cc7b6b, whose DEFs equal those
of r21, r22 and r23. r24 is the release
run of both revisions from one fresh clone (`runs/r24_release.rst`, with the
worst paths of each), r22 the base's recorded sign-off
(`runs/r22_signoff.rst`), r21 its layout (`runs/r21_hold_buffers.rst`), and
r23 the ECO revision's rounds and its recorded sign-off (`runs/r23_eco.rst`).
The ECO's mutant figure is one better than the base's on the same RTL and
bench because the sign-off command's proof that one survivor changes no
output ended within its time limit in that run only. Power, drop and the
paths through the SRAMs rest on the SRAMs' typical-only Liberty, so they are
estimates.

## What is closed and what is open

Closed:

- The specification, interface, microarchitecture and verification manuals,
  the reference model and the Murphi models, the design review (DR-1 to
  DR-20), the RTL frozen at 9dd3208 with four reassembly contexts, the
  testbench with coverage and mutants, constraints by mode, and the flow from
  synthesis to GDS.
- The base revision: signed off from a fresh clone with `--record` (r22) and
  at the release bars (r24), with the outline held by the limits' die-area
  goal and the size estimate corrected in the specification's Sizing section.
- The weaknesses of the first full pass: hold buffers by class, each fixed at
  its cause or explained (r21); the twenty worst setup paths of the frozen base
  at 0.840 ns, each closed by sizing and Vt swaps (`runs/eco_base_paths.txt`);
  a mutant survivor caught by a new test and the four left shown unreachable
  or order-free (verification manual); the scan chain ends shown harmless by
  the shift-mode figures (r21); the picture by unit; and the worst paths in
  each sign-off record.
- The ECO revision at 0.840 ns: its scripts (`eco/`), one round of Vt swaps
  and sizing proved equivalent to the RTL and to the base's netlist, 215
  changed instances (0.217%), its sign-off configuration
  (`signoff/palmas_toe_eco.toml`), and its whole sign-off at the release bars
  and with `--record` (r24; the earlier `--record` run r23 failed power on a
  configuration fault, since corrected).
- Release 1.0: one `make signoff RELEASE=1` of a fresh clone of 0cc7b6b
  rebuilt both revisions and passed both release runs, the own scripts and the
  port register checks (r24); `make views` built both revisions' hand-off views
  in the same clone.

Open:

- DR-18: cfg_clk is balanced at the two clocks' mean arrivals rather than at
  the registers that cross, which leaves the cfg_clk to core_clk hold paths
  +5.3 ps at FF. Both revisions meet sign-off, and a later layout balances
  at the crossing registers.

Weaknesses:

- The header extractor's field select, about 25 gates from `next_index`, is
  the base's worst path, with its capture flops behind a clock gate 27 ps
  early. The ECO closed it with Vt swaps and sizing; the ECO revision's worst
  is then a 24-stage path from the reassembly read-out to the flow hash's
  request register (+20.7 ps at SS).
- Hold at FF is +3.2 ps in the base, into an SRAM input with a 50 ps hold
  time. Sign-off's extraction read up to 7.5 ps less hold than the flow's at
  32 endpoints near a miss in r21, so the flow's 5 ps margin is thin there.
- Input ports keep 768 hold buffers, since inputs may change at the clock's
  mean arrival while the port registers are clocked up to 30 ps later.
- The rtl check rests on 20,000 random cycles for 72 of 64,065 compare
  points in the egress's entry registers.
- The mutant figure reads 27 or 28 of 30 on the same RTL and bench: the
  sign-off command's proof that the ctx_engine_fifo survivor changes no output
  ends within its time limit only in some runs (r24's ECO release run), and otherwise
  the mutant counts as a survivor. Both figures meet the bar of 26.

## Using it

The project needs the sign-off command `signoff`, the simulator, the
synthesis and layout tools and the equivalence checker installed on this
machine, and Verilator, OpenROAD, KLayout, Yosys and Python 3.
`tools/README.rst` says which tool runs each step, with their versions.

| Command | Does |
|---|---|
| `make ci` | the CI test: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement and scan, equivalence, the early sign-off run and the floorplan check |
| `make bench` | the testbench runs in Verilator |
| `make cases` | regenerates the test cases from the reference model |
| `make model` | the Murphi models (needs the `rumur` package) |
| `make place`, `make gds` | the base's flow to placement, or to GDS |
| `make eco-gds` | the ECO revision: rounds on the routed base, each proved equivalent, to GDS |
| `make checks` | the project's own sign-off scripts on the base |
| `make signoff` | both revisions to GDS (the ECO revision's layout built beside the base's sign-off), each one's whole sign-off with `--record` in turn, the own scripts and the port register check on each; `RELEASE=1` runs the release bars instead |
| `make views` | the hand-off views of both revisions in `build/views/base` and `build/views/eco` |
| `make hold-classes`, `make scan-ends`, `make image-units`, `make image-eco` | layout reports: hold buffers by class, scan chain ends, the picture by unit, and the ECO revision's with its changed instances marked |

The test command is `make ci`.

## Documents

- `doc/specification.rst`: clocks, budgets, floorplan, power and test plan, sizing, and the ECO revision
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/microarchitecture.rst`: units, records and timing inside
- `doc/verification.rst`: testbench, case files, runs and own scripts
- `doc/models.rst`: the Murphi models
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for the chip team, both revisions' views
- `runs/`: the layout runs and their records
