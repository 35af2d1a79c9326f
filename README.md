# Palmas-TOE

Palmas-TOE is the receive-path TCP/IP offload slice of a 200GbE SmartNIC
port: one flat ASAP7 block, `palmas_toe`, with 20 SRAM macros. It takes the
MAC's frames on a 256-bit AXI4-Stream, checks the FCS and the IP and TCP/UDP
checksums, finds each packet's flow in a 256-bucket, four-way flow table,
checks and rewrites the flow's receive state, reassembles IPv4 fragments, and
hands payload and a 128-bit completion descriptor to host DMA. The base
revision targets 1.15 GHz, and an ECO revision 1.19 GHz.

![routed layout](runs/routed_r19.png)

**Status: the base revision is signed off at 1.15 GHz.** The whole sign-off
run r20 on the routed database of r19 ended SIGNOFF PASS, and the project's
own scripts pass on it. The ECO revision at 0.840 ns is not started, so the
block as a whole is not yet delivered.

## Targets and results

Figures are from RTL commit 9dd3208, the RTL freeze candidate, with the flow
and constraints of commit 2bb27e3: layout figures from run r19 and sign-off
figures from run r20, unless the row names another source.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sustained throughput, 64-byte frames | 4 cycles a packet | 4.00 | bench run `sustained`, r20 |
| Descriptor latency from last beat | at most 12 cycles | 10 | bench run `sustained`, r20 |
| Setup at SS, 0.8695 ns, routed | 0 | +22.9 ps | r20, sign-off slack check |
| Hold, routed, every corner and mode | 0 | +8.4 ps (FF) | r20, sign-off slack check |
| Registers on port paths from their clock's mean arrival | 5% of the period (43.5 ps on core_clk) | 22.9 ps on core_clk at SS | r20, sign-off clocks check |
| Power of the sustained workload | none | 158.7 mW, 132.6 of it the macros' (estimate) | r20, sign-off power check |
| Static IR drop at the workload's power | at most 3% a rail | 0.96% VDD, 1.01% VSS (estimate: macro power) | r20, sign-off ir check |
| Whole sign-off, base revision | SIGNOFF PASS | SIGNOFF PASS, 28 checks | r20 |
| Cells as placed | about 50,000 | 108,950 | r19 |
| SLVT share of cells | at most 32% | 15.2% | r19 |
| Starting utilization | 50% | 50.0% | r19 floorplan |
| Line coverage, all runs | at least 90% | 99.7% | r20, sign-off coverage check |
| Branch coverage, all runs | at least 90% | 99.3% | r20, sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | r20, sign-off mutant check |
| Setup at SS, 0.840 ns (ECO revision) | 0 | -11.9 ps, TNS -43 ps (flow timing, no ECO yet) | r19 database timed at 0.840 ns |

The RTL freeze candidate is the RTL of commit 9dd3208. Its outline, fixed at
RTL freeze from the measured cell area at 50% starting utilization, 1.2 wide
to 1 high, is a core of 269.622 x 224.100 um (60,422 um2) in a die of
273.942 x 228.420 um (62,574 um2), as the specification's Floorplan section
derives.

## What is closed and what is open

Closed: the specification (`doc/`), the Python reference model and the Murphi
models, the full RTL at full size with four reassembly contexts, the
self-checking testbench (all twelve runs pass, with coverage and mutants in
CI), the design review with DR-1 to DR-17 and their covering runs,
constraints by mode, synthesis, floorplan, power grid, scan (16 chains,
stitched again by clock leaf after the tree), placement, clock tree, routing,
the routed ECO stage, GDS, the hand-off views (`make views`), the project's
own scripts (scan shift, four-state run, SLVT share, cells as placed), and the
CI flow.

Open:

- The ECO revision at 0.840 ns, with its own sign-off configuration, a
  [frozen] table and its own targets. Timed at that period, the routed base of
  r19 misses by 11.9 ps (TNS -43 ps) in the flow's own timing. A trial round
  of Vt swaps and sizing on r19, kept outside the repository, closed it in the
  flow's timing with 98 changed instances; it has not been signed off.
- The size: 108,950 cells as placed against about 50,000 planned. Four
  contexts are the nearest the sizing parameter gets (`runs/r01_synthesis.rst`).
- The hand-off of both revisions, which waits for the ECO revision.

Weaknesses found along the way:

- A carry chain of about 30 gates in the header extractor has little slack.
  When the layout constraints of the resets changed (r17's first try), it
  missed by 103 ps after placement repair.
- Mutants survive: 3 of 30 and 1 of 20 in r20. The reasons for the
  survivors seen so far are in `doc/verification.rst`.
- The chains by clock leaf end up to 170 um from the test pins, and 5,972
  hold buffers remain, most on functional paths.

## Using it

The project needs the sign-off command `signoff`, the simulator, the
synthesis and layout tools and the equivalence checker installed on this
machine, and Verilator, OpenROAD, KLayout, Yosys and Python 3.
`tools/README.rst` says which tool runs each step, with their versions.

| Command | Does |
|---|---|
| `make ci` | the CI test: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement and scan, equivalence, the early sign-off run and the floorplan check |
| `make bench` | the twelve testbench runs in Verilator |
| `make cases` | regenerates the test cases from the reference model |
| `make model` | the Murphi models (needs the `rumur` package) |
| `make place`, `make gds` | the flow to placement, or to GDS |
| `make checks` | the project's own sign-off scripts |
| `make signoff` | the whole flow, the whole sign-off run and the own scripts |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |

The test command is `make ci`.

## Documents

- `doc/specification.rst`: clocks, budgets, floorplan, power and test plan
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/microarchitecture.rst`: units, records and timing inside
- `doc/verification.rst`: testbench, case files, runs and own scripts
- `doc/models.rst`: the Murphi models
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for the chip team
- `runs/`: the layout runs and their records
