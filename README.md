# Khunjerab-FXDM

Khunjerab-FXDM is a FlexE-over-OTN group demapper.
It takes one 200G FlexE group, carried as two 100G instances in two 128-bit OTN payload streams, locks to the 66b blocks and the FlexE overhead, deskews the two instances, and sorts the 40 calendar slots into eight client queues that a rate adapter drains against credits.
It is one flat ASAP7 block with 22 SRAM macros, clocked at 1062.5 MHz, with half-rate and quarter-rate clocks divided on the block.

![Floorplan: macros, regions and pin sides](doc/floorplan.png)

The picture shows the routed design: deskew macros in the west half and client-buffer macros in the east half, on the north and south edges, with the datapath in the band between them.

## Targets and results

Figures are from the commit named in each row, and the run records in `runs/` say how each was made.
The layout is the one that `make final` built at commit 4eeb0b9 from the RTL of commit 22f3d7e, where the RTL is frozen (see the specification, section RTL freeze).
The design is **not signed off**. The whole sign-off of this layout (`runs/13_signoff_final.rst`) failed on one DRC rule, M6.W.2, whose 443 markers are the M6 pads of the power grid's via stacks; that rule and the queue depth finding are open in `signoff/pending`. The other 27 checks passed, and six had nothing to judge.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all 40 slots over eight clients | at least 3,125 M blocks/s | 3,199.7 M blocks/s | testbench `test=workload` in the whole sign-off, commit e29e7e8 |
| Lost blocks in the workload | 0 | 0 | testbench `test=workload` in the whole sign-off, commit e29e7e8 |
| Latency, ingress to client-buffer write | at most 18 core cycles | 14 | testbench `test=relock` in the whole sign-off, commit e29e7e8 |
| Latency spread from lock to lock | 0 | 0 | testbench `test=relock` in the whole sign-off, commit e29e7e8 |
| Cells at synthesis | 96,000 planned, 144,000 at most | 114,336 (21,029 registers) | synthesis of commit 4eeb0b9 |
| Setup at placement, SS, func | WNS no worse than -47 ps | +44.0 ps | placement of commit 4eeb0b9 |
| Starting utilization | 52% | 53.4% | floorplan check, commit 4eeb0b9 |
| SLVT share of the standard cells, tap and fill cells left out | at most 35% | 5.2% placed (6,486 of 125,368), 9.1% routed (13,151 of 145,272) | flow checks on the placed design and a count of the final DEF, layout of commit 4eeb0b9 |
| Setup and hold after routing, func and shift, SS, TT and FF | no negative slack | setup +60.6 ps, hold +8.7 ps | sign-off slack, `runs/13_signoff_final.rst` |
| Insertion delay, clk_core / clk_half / clk_qtr | 350 / 420 / 420 ps | 313.8 / 343.8 / 354.4 ps at SS | clock report, `runs/11_clock_trunk.rst` and `runs/13_signoff_final.rst` |
| Skew within a domain, at crossings, clk_scan in shift mode | 80 ps | 27.3, 61.9 and 31.8 ps at SS | clock report, `runs/13_signoff_final.rst` |
| Port registers from their mean clock arrival | 25 ps | 11.9 ps (func), 14.7 ps (shift) at SS | clock report, `runs/13_signoff_final.rst` |
| Static IR drop | 3% per rail | VDD 2.53%, VSS 2.28% | sign-off ir, `runs/12_power_grid.rst` and `runs/13_signoff_final.rst` |
| Line and branch coverage | 90% | met | sign-off coverage, `runs/13_signoff_final.rst` |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93%) / 17 of 20 (85%) | sign-off mutants, RTL of commit 22f3d7e, testbench of commit 40c94ff |
| Scan chains shifted end to end | 16 | 16 (21,015 flops) | `tests/scan/shift_check.py` on the routed netlist |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface description (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The full-size RTL in `rtl/`, frozen at commit 22f3d7e, with a unit testbench for every unit in `tests/unit/` and a Python reference model in `model/`.
- The self-checking top-level testbench in `tb/`: all 12 runs pass, including the workload and relock figures above.
- Synthesis, floorplan, power grid, scan swap and 16 stitched chains, placement, clock trees, routing with no router violation, fill, GDS and the hand-off views.
- Every check of the whole sign-off on that layout but DRC, in both modes at SS, TT and FF (`runs/13_signoff_final.rst`), and its figures in `runs/signoff.csv`.
- The project's own checks on the final netlist: the four-state reset check, the divider edge check, the scan shift check, the clock report and the slack report between domains.

Open:
- A client's queue holds fewer than 256 blocks for some calendars, because slot-based banking fills its bank shares unevenly (second review case R2-1, row `fxdm_queue_depth` in `signoff/pending`). A client on ten consecutive slots lost blocks with about 150 queued in a trial.
- Two mutants survive the testbench: a one-cycle window in the group-number mismatch report and one fraction bit of the read scheduler's age estimate, neither of which the specification times closely enough for a test to see.
- The static drop leaves less than 0.5% of margin on VDD, at the south client-buffer macros, and no dynamic drop has been analysed.
- DRC rule M6.W.2 (maximum M6 width 0.64 um) is broken by the M6 pads of the grid's stacks from M5 to M8, which are as tall as the 1.2 um M8 straps. Narrower M8 straps or M7 straps between M6 and M8 would mend it, and the drop must then be checked again.

The block is flat, so the flat timing that the sign-off command reads is its sign-off timing.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench, mutants), every unit testbench, the Python tests (including the tests that show each of the project's own checks failing on a bad input), the flow from synthesis through placement with the flow checks, equivalence and the floorplan check, the scan shift check on the placed netlist, and the early sign-off checks on the placed design.
It ends with a line `ci: N passed, M failed`, and took 28 minutes on 8 threads from a clean checkout of commit 887edda.

Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist in `build/fxdm/synth/` |
| `make place` | Floorplan, grid, scan and placement in `build/fxdm/floorplan/` and `build/fxdm/place/` |
| `make ci-flow` | Placement, then flow checks, equivalence and the floorplan check |
| `make image` | Picture of the placed layout |
| `make final` | Clock trees, routing, routed repair, fill, GDS and hand-off views in `build/fxdm/final/` (about 20 minutes on 8 threads from a clean checkout) |
| `make signoff` | `make final`, the whole sign-off run, then the clock report, the slack report between domains, and the reset, divider edge and scan shift checks on the final netlist (about two hours more) |
| `make floorplan-image` | `doc/floorplan.png`, macros, regions and pin sides, from the final DEF |
| `make layout-image` | `runs/fxdm_routed.png`, the routed layout, from the final DEF |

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
