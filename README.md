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

**Status.** Both revisions come from one fresh clone: the base, rebuilt from
the committed files, passed its whole sign-off (r22, SIGNOFF PASS), and is the
frozen base of the ECO revision, whose one timing ECO round met 0.840 ns with
215 changed instances. The ECO revision's whole sign-off (r23) passed 27 checks and
failed power, whose workload ran at the base's period by a fault of the
configuration, and the drop check that needs its figure; with the
configuration corrected, power and drop pass on the same layout. It is
therefore not yet signed off by one whole run. The
figures below come from the commits named here: the base's layout from
2648b62 and its sign-off at 437dd70, the ECO revision's rounds at 60592be and its sign-off at fa76a45, all
with the RTL frozen at 9dd3208. Release 1.0
is not yet made: its candidate is the commit of this README, whose design,
flow and ECO files are those of fa76a45 that built both revisions, and its
release runs (`make signoff RELEASE=1`, one per revision) have not run.

## Targets and results

| Target | Limit | Base, 0.8695 ns | ECO, 0.840 ns |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (r22) | SIGNOFF FAIL: 27 passed, power and drop failed on the workload's period, since corrected and passing (r23) |
| Setup at SS | 0 | +29.2 ps (r22) | +20.7 ps (r23) |
| Hold at FF, both modes | 0 | +3.2 ps (r22) | +3.1 ps (r23) |
| Sustained throughput, 64-byte frames | 4 cycles a packet | 4.00 (bench, r22) | 4.00 (gate-level runs of the final netlist, r23) |
| Descriptor latency from last beat | at most 12 cycles | 10 (r22) | 10 (gate-level, r23) |
| Line rate at 64-byte frames | 297.6 Mpps | 287.5 Mpps, line rate from 67 bytes | 297.6 Mpps, 64-byte frames at 4 cycles a packet |
| Changed instances against the base | at most 3% | \- | 215, 0.21% (r23) |
| Equivalence with the frozen base | proved each round | \- | proved, round 1 (r23) |
| SLVT share of cells | at most 32% | 18.3% (r22) | 18.5% (r23) |
| Registers on port paths from mean arrival | 5% of the period | 36.7 ps of 43.5 (r22) | 36.7 ps of 42.0 (r23) |
| Power of the sustained run (estimate) | none | 158.8 mW, 132.6 of it macros (r22) | 161.9 mW, 134.8 of it macros (r23, power rerun) |
| Static IR drop (estimate) | at most 3% a rail | 0.99% (r22) | 1.03% (r23, power rerun) |
| Die area | at most 62,574 um2 | 62,574 um2 (r22) | 62,574 um2, frozen (r23) |
| Cells as placed | about 109,000 (corrected plan) | 104,302 (r22) | 104,302, none added (r23) |
| Hold buffers | none | 1,394 (r21, was 5,972 in r19) | 1,394, none added (r23) |
| Line and branch coverage | at least 90% | 99.7%, 99.3% (r22) | 99.7%, 99.3%, same RTL and bench (r23) |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (r22) | 27 of 30, 19 of 20 (r23) |
| DRC, router violations | 0 | 0, 0 (r22) | 0, 0 (r23) |

r22 is the base's whole sign-off in a fresh clone (`runs/r22_signoff.rst`),
r21 its layout (`runs/r21_hold_buffers.rst`), and r23 the ECO revision's rounds
and whole sign-off in the same clone (`runs/r23_eco.rst`). Power, drop and the
paths through the SRAMs rest on the SRAMs' typical-only Liberty, so they are
estimates.

## What is closed and what is open

Closed:

- The specification, interface, microarchitecture and verification manuals,
  the reference model and the Murphi models, the design review (DR-1 to
  DR-17), the RTL frozen at 9dd3208 with four reassembly contexts, the
  testbench with coverage and mutants, constraints by mode, and the flow from
  synthesis to GDS.
- The base revision: signed off from a fresh clone (r22), with the outline
  held by the limits' die-area goal and the size estimate corrected in the
  specification's Sizing section.
- The weaknesses of the first full pass: hold buffers by class, each fixed at
  its cause or explained (r21); the twenty worst setup paths of the frozen base
  at 0.840 ns, each closed by sizing and Vt swaps (`runs/eco_base_paths.txt`);
  a mutant survivor caught by a new test and the four left shown unreachable
  or order-free (verification manual); the scan chain ends shown harmless by
  the shift-mode figures (r21); the picture by unit; and the worst paths in
  each sign-off record.
- The ECO revision's scripts (`eco/`), its sign-off configuration
  (`signoff/palmas_toe_eco.toml`) and the hand-off views of both revisions
  (`make views`).

Open:

- Release 1.0: the release runs of both configurations. Each whole sign-off
  takes about 90 minutes and only one runs at a time, so they were left for
  after the two recorded runs.
- `make signoff` of both revisions ran in one fresh clone as two calls, the
  base first and then the ECO revision after a pull that added only the ECO's
  configuration and make rules. One uninterrupted call has not run.
- DR-18: cfg_clk is balanced at the two clocks' mean arrivals rather than at
  the registers that cross, which leaves the cfg_clk to core_clk hold paths
  +5.3 ps at FF. The frozen base meets sign-off, and a later layout balances
  at the crossing registers.

Weaknesses:

- The header extractor's field select, about 25 gates from `next_index`, is
  the worst path of both revisions, with its capture flops behind a clock gate
  27 ps early. The ECO closed it with Vt swaps and sizing.
- Hold at FF is +3.2 ps in the base, into an SRAM input with a 50 ps hold
  time. Sign-off's extraction read up to 7.5 ps less hold than the flow's at
  32 endpoints near a miss in r21, so the flow's 5 ps margin is thin there.
- Input ports keep 768 hold buffers, since inputs may change at the clock's
  mean arrival while the port registers are clocked up to 30 ps later.
- The rtl check rests on 20,000 random cycles for 72 of 64,065 compare
  points in the egress's entry registers.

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
