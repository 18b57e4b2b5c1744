# Khunjerab-FXDM

Khunjerab-FXDM is a FlexE-over-OTN group demapper.
It takes one 200G FlexE group, carried as two 100G instances in two 128-bit OTN payload streams, locks to the 66b blocks and the FlexE overhead, deskews the two instances, and sorts the 40 calendar slots into eight client queues that a rate adapter drains against credits.
It is one flat ASAP7 block with 22 SRAM macros, clocked at 1062.5 MHz, with half-rate and quarter-rate clocks divided on the block.

![Routed layout](doc/layout.png)

The picture shows the routed design: deskew macros in the west half and client-buffer macros in the east half, on the north and south edges, with the datapath in the band between them.

## Targets and results

Figures are from the commit named in each row, and the run records in `runs/` say how each was made.
The design is **not signed off**: the whole sign-off has not yet passed, and the open items are listed in `signoff/pending`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all 40 slots over eight clients | at least 3,125 M blocks/s | 3,199.7 M blocks/s | testbench `test=workload`, commit 8eb8ad8 |
| Lost blocks in the workload | 0 | 0 | testbench `test=workload`, commit 8eb8ad8 |
| Latency, ingress to client-buffer write | at most 18 core cycles | 14 | testbench `test=relock`, three locks, commit 8eb8ad8 |
| Latency spread from lock to lock | 0 | 0 | testbench `test=relock`, commit 8eb8ad8 |
| Cells at synthesis | 96,000 planned, 144,000 at most | 112,595 | `runs/06_ci_flow.rst` |
| Setup at placement, SS, func | WNS no worse than -47 ps | +31.9 ps | `runs/06_ci_flow.rst` |
| Starting utilization | 52% | 52.9% | `runs/06_ci_flow.rst` |
| SLVT share | at most 35% of cells | 4.3% | `runs/06_ci_flow.rst` |
| Setup and hold after routing, func and shift, SS, TT and FF | no negative slack | met (func setup +59.9 ps at SS) | sign-off slack, `runs/09_route_check.rst` and `runs/10_signoff_full.rst`, layout of commit 3bc4d3f |
| Insertion delay, clk_core / divided clocks | 350 / 420 ps | 420.2 / 413.2 ps at SS | `runs/07_clock_tree.rst` |
| Skew within a domain and at crossings | 80 ps | 39.6 and 30.1 ps at SS | `runs/07_clock_tree.rst` |
| Static IR drop | 3% per rail | VDD 4.85%, VSS 347% | `runs/10_signoff_full.rst` |
| Line and branch coverage | 90% | met | `runs/10_signoff_full.rst` |
| Mutants caught, all modules / control | 85% / 70% | 80% / met | `runs/10_signoff_full.rst`, RTL of commit 22f3d7e |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface description (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The full-size RTL in `rtl/`, with a unit testbench for every unit in `tests/unit/` and a Python reference model in `model/`.
- The self-checking top-level testbench in `tb/`: all 11 runs pass, including the workload and relock figures above.
- Synthesis, floorplan, power grid, scan swap and 16 stitched chains, and placement, with equivalence of the placed netlist to the RTL proved.
- Clock trees, routing with no router violation, fill, GDS and the hand-off views (`runs/07_clock_tree.rst`, `runs/08_routing.rst`, `runs/09_route_check.rst`).

Open:
- A client's queue holds fewer than 256 blocks for some calendars, because slot-based banking fills its bank shares unevenly (second review case R2-1).
- The core clock's insertion delay is 420 ps at SS against 350 ps, and clk_scan has 333 ps of skew in shift mode (`runs/07_clock_tree.rst`).
- The static drop misses 3% on both rails at the client-buffer macros.
- Six mutant survivors need better tests (24 of 30 caught against 26).
- The eg_credit input buffers are kept in the current flow, but that layout has not been signed off.
- The scan shift simulation through every chain is not yet written, and the RTL is not frozen.
- The first whole sign-off run did not pass; `signoff/pending` lists every open item with its figure.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench), every unit testbench, the Python tests, the flow from synthesis through placement with the flow checks, equivalence and the floorplan check, and the early sign-off checks on the placed design.
It ends with a line `ci: N passed, M failed`.

Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist in `build/fxdm/synth/` |
| `make place` | Floorplan, grid, scan and placement in `build/fxdm/floorplan/` and `build/fxdm/place/` |
| `make ci-flow` | Placement, then flow checks, equivalence and the floorplan check |
| `make image` | Picture of the placed layout |

Each stage saves a database and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder; it is never committed.

## Tools

The project needs the sign-off command `signoff`, which judges every check of the block from `signoff/fxdm.toml` and the locked limits in `signoff/fxdm.limits.toml`.
Synthesis, placement and routing, simulation and equivalence run through `tools/`, whose `README.rst` gives the tools, their versions and the step each one runs.
The open tools used beside them are OpenROAD (pictures and DEF reading), Verilator (the testbenches), KLayout (the GDS merge) and Python 3 with pytest.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Specification: stream format, clocks and resets, units, latency, client buffer |
| `doc/interface.rst` | Ports, registers, and the outcome where requests meet |
| `doc/floorplan.rst` | Outline, regions, macros, pins and power grid, derived from the first synthesis |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `runs/` | The run table and a record of each run that decided something |
