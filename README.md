# Palmas-TOE

Palmas-TOE is the receive-path TCP/IP offload slice of a 200GbE SmartNIC
port: one flat ASAP7 block, `palmas_toe`, with 20 SRAM macros. It takes the
MAC's frames on a 256-bit AXI4-Stream, checks the FCS and the IP and TCP/UDP
checksums, finds each packet's flow in a 256-bucket, four-way flow table,
checks and rewrites the flow's receive state, reassembles IPv4 fragments, and
hands payload and a 128-bit completion descriptor to host DMA. The base
revision targets 1.15 GHz, and an ECO revision 1.19 GHz.

![routed layout](runs/routed_r09.png)

**Status: not signed off.** The base revision is routed to GDS. On the freeze
candidate, sign-off's slack, electrical, clocks, power and drop checks (r10)
pass except the shift-mode removal of the cfg reset synchronizer's flops. The last
whole sign-off run (r07, on an earlier RTL) ended SIGNOFF FAIL, and its misses
and the fixes that followed are in `runs/r07_signoff.rst` and
`runs/r08_contexts_4.rst`. The ECO revision at 0.840 ns is not started.

## Targets and results

Layout figures are from RTL commit 7754211, the RTL freeze candidate (run r09),
unless the row names another run. Bench, coverage and mutant figures are from
a CI run of commit a7acd79, which holds that RTL and the cases of a133777.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sustained throughput, 64-byte frames | 4 cycles a packet | 4.00 | bench run `sustained` |
| Descriptor latency from last beat | at most 12 cycles | 10 | bench run `sustained` |
| Setup at SS, 0.8695 ns, placed | about -43 ps or better | +13.1 ps | r09, flow timing |
| Setup at SS, 0.8695 ns, routed | 0 | +16.2 ps (func SS) | r10, sign-off slack check |
| Hold, routed, every corner | 0 | +8.5 ps func, -36 ps shift (cfg reset synchronizer removal) | r10, sign-off slack check |
| Registers on port paths from their clock's mean arrival | at most 30 ps | 29.2 ps | r10, sign-off clocks check |
| Power of the sustained workload | none | 158.4 mW, 132.6 of it the macros' (estimate) | r10, sign-off power check |
| Whole sign-off | SIGNOFF PASS | FAIL, 17 checks passed and 12 failed | r07 (RTL 4dde6fc) |
| Cells as placed | about 50,000 | 111,480 | r09 |
| SLVT share of cells | at most 32% | 6.8% | r09 |
| Starting utilization | 50% | 50.0% | r09 floorplan |
| Static IR drop at the workload's power | at most 3% a rail | 1.12% VDD, 1.11% VSS (estimate: macro power) | r10, sign-off ir check |
| Line coverage, all runs | at least 90% | 99.7% | sign-off coverage check |
| Branch coverage, all runs | at least 90% | 99.3% | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | sign-off mutant check |

The RTL freeze candidate is the RTL of commit 7754211. Its outline at 50%
starting utilization, 1.2 wide to 1 high, is a core of 269.622 x 224.100 um
(60,422 um2) in a die of 273.942 x 228.420 um (62,574 um2), as the
specification's Floorplan section derives.

## What is closed and what is open

Closed: the specification (`doc/`), the Python reference model and the Murphi
models, the full RTL at full size with four reassembly contexts, the
self-checking testbench (all twelve runs pass, with coverage and mutants in
CI), constraints by mode, synthesis, floorplan, power grid, scan (16 chains),
placement, clock tree, routing, the routed ECO stage and GDS, the project's own
scripts (scan shift, four-state run, SLVT share, cells as placed), and the CI
flow.

Open:

- A whole sign-off run on the freeze candidate. The last one (r07) failed on
  the bench runs that the later RTL fixes made pass, on a reset path that
  synthesis had merged with the synchronizer's bypass mux and on slew at four
  pins (both fixed in the flow). On the freeze candidate only the slack,
  electrical, clocks, power and drop checks have run (r10). What stays in
  `signoff/pending` is the shift-mode removal of the cfg reset synchronizer's
  flops and the record row.
- The size: 111,480 cells as placed against about 50,000 planned. Four
  contexts are the nearest the sizing parameter gets (`runs/r01_synthesis.rst`).
- The ECO revision at 0.840 ns.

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
