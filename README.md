# Khunjerab-FXDM

Khunjerab-FXDM is a FlexE-over-OTN group demapper.
It takes one 200G FlexE group, carried as two 100G instances in two 128-bit OTN payload streams, locks to the 66b blocks and the FlexE overhead, deskews the two instances, and sorts the 40 calendar slots into eight client queues that a rate adapter drains against credits.
It is one flat ASAP7 block with 22 SRAM macros, clocked at 1062.5 MHz, with half-rate and quarter-rate clocks divided on the block.

![Floorplan: macros, regions and pin sides](doc/floorplan.png)

The picture shows the floorplan of the release layout: the deskew macros in the west half and the client-buffer macros in the east half, on the north and south edges, the five regions, and the pin groups on their edges. The routed layout is in `runs/fxdm_routed.png`.

## Targets and results

The release layout is the one that `make final` built in a clean checkout of commit 2a578d0, whose RTL is frozen (specification, section RTL freeze); later commits change no RTL, constraint or flow file.
Figures name the run that made them, and the run records in `runs/` say how.

The release layout is **signed off**: `make signoff` in a clean checkout of commit 840d56e, whose RTL, constraints and flow are those of 2a578d0, printed `SIGNOFF PASS fxdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`, and the project's own checks that it runs after the sign-off (clock report, slack between domains, reset, divider edge and scan shift checks on the final netlist) passed (`runs/17_signoff_release.rst`, figures in `runs/signoff.csv`). `signoff/pending` is empty. The lock check is not applicable in a checkout outside the project's own folder; the sign-off function checks run in the project's checkout compared the lock and passed.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, all 40 slots over eight clients | at least 3,125 M blocks/s | 3,199.7 M blocks/s | testbench `test=workload`, RTL of commit 2a578d0, sign-off function checks |
| Lost blocks in the workload | 0 | 0 | the same run |
| Latency, ingress to client-buffer write | at most 18 core cycles | 14 | testbench `test=relock`, RTL of commit 2a578d0 |
| Latency spread from lock to lock | 0 | 0 | the same run |
| Client queue depth, every calendar, one client withheld | 256 blocks | first drop at block 257 | `tests/unit/run_cbuf_cases.sh`, cases R2-1, seeds 1 to 29 |
| Cells at synthesis | 96,000 in the locked limits, which the size check passes up to 144,000; the requirements estimate about 48,000 (specification, section Size) | 130,172 (23,645 registers) | synthesis of commit 2a578d0 |
| Starting utilization | 52% | 51.8% | floorplan check in CI, commit 840d56e (RTL of 2a578d0) |
| Die | 69,816 um2 at 52% starting utilization | 371.52 um by 187.92 um, 69,816 um2 | floorplan guide, section Outline |
| Setup at placement, SS, func | WNS no worse than -47 ps | +56.4 ps | placement of build final3 |
| SLVT share of the standard cells, tap and fill cells left out | at most 35% | 5.2% placed (7,373 of 141,296), 8.0% routed (13,010 of 161,908) | count of the placed and final DEF of build final3 |
| Setup and hold after routing, func and shift, SS, TT and FF | no negative slack | setup +120.7 ps (func, SS), hold +9.1 ps (func and shift, FF) | sign-off slack, whole run of build final3, `runs/17_signoff_release.rst` |
| Insertion delay, clk_core / clk_half / clk_qtr | 350 / 420 / 420 ps | 339.0 / 349.5 / 376.3 ps at SS | clock report of build final3 |
| Skew within a domain, at crossings, clk_scan in shift mode | 80 ps | 33.8, 66.5 and 37.8 ps at SS | clock report of build final3 |
| Port registers from their mean clock arrival | 25 ps | 19.9 ps (func), 20.2 ps (shift) at SS | clock report of build final3 |
| Static IR drop | 3% per rail | VDD 1.70%, VSS 1.53% | sign-off ir, whole run of build final3, `runs/17_signoff_release.rst` |
| DRC, rules beyond a stock block's | 0 | 0 in 145 of 722 windows, two draws | sign-off drc, whole run and `--seed 2` run of build final3 |
| Line and branch coverage | 90% | 99.1% / 98.4% | sign-off coverage, RTL of commit 2a578d0 |
| Mutants caught, all modules / control | 85% / 70% | 30 of 30 (100%) / 17 of 20 (85%) | sign-off mutants in the whole run of build final3, testbench of commit 840d56e; the check that kills survivor 106 came in commit 3707581 |
| Scan chains shifted end to end | 16 | 16 (23,631 flops) | `tests/scan/shift_check.py` on the placed netlist in CI, commit 840d56e |
| Power at the workload, TT | none | 160.1 mW | sign-off power, whole run of build final3 |
| Hand-off views against the layout and flat timing | within 10 ps | 7.1 ps at SS, 3.6 ps at FF | `make handoff` on build final3 |

## What is closed and what is open

Closed:
- The specification (`doc/plan.rst`), the interface description (`doc/interface.rst`) and the review table (`doc/design_review.rst`), including the pooled client buffer and the findings of its review.
- The full-size RTL in `rtl/`, frozen at commit 2a578d0, with a unit testbench for every unit in `tests/unit/` and a Python reference model in `model/`; the client buffer's unit cases check every write against an exact model of the chunk allocation.
- The self-checking top-level testbench in `tb/`: all 12 runs pass.
- Synthesis, floorplan, power grid, scan swap and 16 stitched chains, placement, clock trees, routing, fill, GDS and the hand-off views, with their check (`make handoff`) and the hand-off reports in `runs/` (`make handoff-reports`).
- The project's own checks on the final layout: the clock report, the slack report between domains, the four-state reset check, the divider edge check after six reset cases and the scan shift check.
- The integration guide (`doc/integration.rst`) and the release notes (`doc/release_notes.rst`).

Open:
- A client that was withheld until its queue held 256 blocks cannot drain while a client on most of the other slots runs at the full rate, since the banks then have only a quarter of their reads to spare; it holds about 256 blocks and loses those that arrive beyond them (289 of 3,198 in 8,000 cycles in case R3-1 of the client buffer's unit cases), while the other client loses none (design review, finding R3-1).
- Two control mutants survive the testbench, 92 and 101 of this draw; the design review argues for each why no input sequence tells it from the design as the specification stands.
- `signoff run --release` was not run: it cannot write the record itself and compares its figures with the record that the whole run above wrote, and a whole run takes about three and a half hours here.
- The DRC deck samples 130 of the die's 648 windows in each run; the release layout was checked with two draws (the default draw and `--seed 2`, no marker beyond a stock block's in either).
- No dynamic IR drop has been analysed.

The block is flat, so the flat timing that the sign-off command reads is its sign-off timing.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs, in three lanes side by side, the sign-off command's function checks (lock, design, bench, mutants, coverage), every unit testbench and the Python tests (including the tests that show each of the project's own checks failing on a bad input), and the flow from synthesis through placement with the flow checks, equivalence and the floorplan check, followed by the scan shift check on the placed netlist and the early sign-off checks on the placed design.
It ends with a line `ci: N passed, M failed`, and took 12 minutes 48 seconds from a clean checkout of commit 3707581 (14 passed, 0 failed).

Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist in `build/fxdm/synth/` |
| `make place` | Floorplan, grid, scan and placement in `build/fxdm/floorplan/` and `build/fxdm/place/` |
| `make ci-flow` | Placement, then flow checks, equivalence and the floorplan check |
| `make image` | Picture of the placed layout |
| `make final` | Clock trees, routing, routed repair, fill, GDS and hand-off views in `build/fxdm/final/` (about 20 minutes on 8 threads from a clean checkout) |
| `make signoff` | `make final`, the whole sign-off run with its figures recorded in `runs/signoff.csv`, then the clock report, the slack report between domains, and the reset, divider edge and scan shift checks on the final netlist (about three hours more) |
| `make handoff` | The hand-off views in `build/fxdm/handoff/`, checked against the layout and flat timing (see `doc/handoff.rst`) |
| `make handoff-reports` | The divider edge and domain slack tables in `runs/` |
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
| `doc/floorplan.rst` | Outline, regions, macros, pins and power grid, derived from the synthesis of the frozen RTL |
| `doc/integration.rst` | Placing the block at the chip top |
| `doc/handoff.rst` | The hand-off views, their modes and corners |
| `doc/release_notes.rst` | Release 1.0 |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `runs/` | The run table and a record of each run that decided something |
