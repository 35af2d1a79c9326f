# Palmas-TOE

Palmas-TOE is the receive-path TCP/IP offload slice of a 200GbE SmartNIC
port: one flat ASAP7 block, `palmas_toe`, with 20 SRAM macros. It takes the
MAC's frames on a 256-bit AXI4-Stream, checks the FCS and the IP and TCP/UDP
checksums, finds each packet's flow in a 256-bucket, four-way flow table,
checks and rewrites the flow's receive state, reassembles IPv4 fragments, and
hands payload and a 128-bit completion descriptor to host DMA. The base
revision targets 1.15 GHz, and an ECO revision 1.19 GHz.

![placed layout](runs/placed_r03.png)

**Status: not signed off.** The design is placed and meets setup at the slow
corner before the clock tree. Routing, the whole sign-off run and the ECO
revision are open.

## Targets and results

Figures are from RTL commit a1606be (layout runs r01 to r04 in `runs/`) and
from the bench at the commit named in each row.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sustained throughput, 64-byte frames | 4 cycles a packet | 4.00 | bench run `sustained` |
| Descriptor latency from last beat | at most 12 cycles | 10 | bench run `sustained` |
| Placed setup slack at SS, 0.8695 ns | 0 (about -43 ps at placement) | +10.9 ps | r03 |
| Cells as placed | about 50,000 | 111,045 | r03 |
| SLVT share of cells | at most 32% | 10.8% | r03 |
| Starting utilization | 50% | 50.0% | r02 |
| Static IR drop estimate, first placement | at most 3% a rail | 2.41% VDD, 1.98% VSS | r04 |
| Sign-off (`signoff run`) | SIGNOFF PASS | not yet run whole | |

## What is closed and what is open

Closed: the specification (`doc/`), the Python reference model and the Murphi
models, the full RTL at full size, the self-checking testbench (all twelve
runs pass), constraints by mode, synthesis, floorplan, power grid, scan and
placement at 0.8695 ns, the IR estimate at placement, and the CI flow.

Open: clock tree, routing, GDS and the whole sign-off run; coverage; the ECO
revision at 0.840 ns; the size, which is about twice the planned 50,000 cells
(`runs/r01_synthesis.rst`). Every miss is listed in `signoff/pending`.

## Using it

The project needs the sign-off command `signoff`, the simulator, the
synthesis and layout tools and the equivalence checker installed on this
machine, and Verilator, OpenROAD, Yosys and Python 3. `tools/README.rst` says
which tool runs each step, with their versions.

| Command | Does |
|---|---|
| `make ci` | the CI test: sign-off's lock, design, bench and mutant checks, the flow through global placement and scan, equivalence, the early sign-off run and the floorplan check |
| `make bench` | the twelve testbench runs in Verilator |
| `make cases` | regenerates the test cases from the reference model |
| `make model` | the Murphi models (needs the `rumur` package) |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make signoff` | the whole flow and the whole sign-off run |

The test command is `make ci`.

## Documents

- `doc/specification.rst`: clocks, budgets, floorplan, power and test plan
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/microarchitecture.rst`: units, records and timing inside
- `doc/verification.rst`: testbench, case files and runs
- `doc/models.rst`: the Murphi models
- `doc/design_review.rst`: the review findings and what covers them
- `doc/integration.rst`: notes for the chip team
- `runs/`: the layout runs and their records
