# Khunjerab-FXDM

Khunjerab-FXDM is a FlexE-over-OTN group demapper.
It takes one 200G FlexE group, carried as two 100G instances in two 128-bit OTN payload streams, locks to the 66b blocks and the FlexE overhead, deskews the two instances, and sorts the 40 calendar slots into eight client queues that a rate adapter drains against credits.
It is one flat ASAP7 block with 22 SRAM macros, clocked at 1062.5 MHz, with half-rate and quarter-rate clocks divided on the block.
Release 1.1 clocks its register groups and macros through clock gates, which takes 38% of the power out of the block without changing what is seen at its ports.

![Floorplan: macros, regions and pin sides](doc/floorplan.png)

The picture shows the floorplan of the release layout: the deskew macros in the west half and the client-buffer macros in the east half, on the north and south edges, the five regions, and the pin groups on their edges. The routed layout is in `runs/fxdm_routed.png`.

## Targets and results

The release layout of 1.1 is build `rel13`, which `make signoff` built and judged in a clean checkout of commit 8770750, beside the locked limits so that the lock check ran (`runs/24_signoff_rel13.rst`).
Its flow is that of commit 5350e45, and its final DEF, netlist and SPEF are byte for byte those of build `r14`, from which the hand-off views and tables in `runs/` were made.
Later commits change only documents, run records and pictures.
Figures name the run that made them, and the run records in `runs/` say how.
Release 1.0 (commit 2a578d0, build `final3`) is described in `doc/release_notes.rst`, with how to build it again.

Release 1.1 is **not signed off**, because the cell target is missed.
The whole sign-off of build `rel13` printed `SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals`, where the one open item is the cell count at synthesis, listed in `signoff/pending` with three attempts.
Every other check of the sign-off command passed, and so did the project's own checks after it.

| Target | Limit | Release 1.1 | Source |
|---|---|---|---|
| Power at the workload, TT | release target at most 144.0 mW (1.0: 160.1 mW) | 98.8 mW, of which 63.3 mW the macros (an estimate on the abstract SRAM model), 12.7 mW the flip-flops and 9.9 mW the clock tree | sign-off power, whole run of build rel13 |
| Cells at synthesis | release target at most 96,000 (1.0: 130,172); 96,000 in the locked limits, which the size check passes up to 144,000; the requirements estimate about 48,000 | 120,489 (23,645 registers), **open** | sign-off goals, whole run of build rel13; attempts in `runs/20_clock_gating_synthesis.rst` |
| Die | at most 69,817 um2, at 52% starting utilization | 365.04 um by 183.60 um, 67,021 um2 | floorplan guide, section Outline; sign-off size |
| Starting utilization | 52% | 52.6% | floorplan check, build rel13 |
| Throughput, all 40 slots over eight clients | at least 3,125 M blocks/s | 3,199.7 M blocks/s | testbench `test=workload`, sign-off bench, build rel13 |
| Lost blocks in the workload | 0 | 0 | the same run |
| Latency, ingress to client-buffer write | at most 18 core cycles | 14 | testbench `test=relock`, the same sign-off |
| Latency spread from lock to lock | 0 | 0 | the same run |
| Client queue depth, every calendar, one client withheld | 256 blocks | first drop at block 257 | `tests/unit/run_cbuf_cases.sh`, cases R2-1 |
| Setup and hold after routing, func and shift, SS, TT and FF | no negative slack | setup +56.8 ps (func, SS), hold +1.8 ps (shift, FF), +4.8 ps (func, FF) | sign-off slack, whole run of build rel13 |
| Insertion delay, clk_core / clk_half / clk_qtr | 350 / 420 / 420 ps | 338.2 / 367.9 / 386.6 ps at SS | clock report, build rel13 |
| Skew within a domain, at crossings, at gate enables | 80 ps | 52.6, 72.6 and 54.5 ps at SS | clock report, build rel13 |
| Port registers from their mean clock arrival | 25 ps | 16.2 ps (func), 20.5 ps (shift) at SS | clock report, build rel13 |
| SLVT share of the standard cells, tap and fill cells left out | at most 35% | 3.8% placed (4,855 of 128,994), 3.7% routed (5,116 of 139,437) | count of the placed and final DEF of build rel13 |
| Static IR drop | 3% per rail | VDD 1.20%, VSS 1.05% | sign-off ir, whole run of build rel13 |
| DRC, rules beyond a stock block's | 0 | 0 in 141 of 703 windows, and 0 in another 141 drawn with `--seed 2` | sign-off drc, whole run of build rel13, and a DRC run on r14 |
| Line and branch coverage | 90% | 99.2% / 98.3% | sign-off coverage, whole run of build rel13 |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 16 of 20 (80%) | sign-off mutants, whole run of build rel13 |
| Scan chains shifted end to end | 16 | 16 (23,631 flops) | scan shift check on the final netlist, build rel13 |
| Hand-off views against the layout and flat timing | within 10 ps | 7.0 ps at SS, 3.5 ps at FF | `make handoff` on build r14 (86 figures at FF) |

## What is closed and what is open

Closed:
- The whole sign-off of the release layout (build `rel13`): 27 checks passed, including slack, electrical, clocks, drc, lvs, power and ir, with the lock compared; only the cell goal is open.
- The specification (`doc/plan.rst`) with its section Clock gating, the interface description (`doc/interface.rst`) and the review table (`doc/design_review.rst`), including the review of the clock gating (findings R4-1 to R4-7).
- The RTL in `rtl/`, frozen again at commit af52600 (specification, section RTL freeze), with a unit testbench for every unit in `tests/unit/` and a Python reference model in `model/`.
- The self-checking top-level testbench in `tb/`, locked at its release 1.0 state: all 12 runs pass.
- The power baseline of release 1.0 and its breakdown by kind, unit and register group (`scripts/power_breakdown.py`, `runs/18_power_baseline.rst`).
- The flow's own timing, which now reads within a few ps of sign-off (`runs/19_timing_correlation.rst`).
- Synthesis, floorplan, power grid, scan swap and 16 stitched chains, placement, clock trees with the gates split, sized and balanced, routing, fill, GDS and the hand-off views, with their check (`make handoff`) and the hand-off reports in `runs/`.
- The project's own checks on the final layout: the clock report (which counts gate enables as crossings), the slack report between domains, the four-state reset check, the divider edge check after six reset cases and the scan shift check.

Open:
- Cells at synthesis: 120,489 against the release target of 96,000, listed in `signoff/pending` with three attempts (a gate per entry gave 103,509 at the cost of the clock power and the tree; no synthesis setting stores a register's complement in this design).
- The release bars fail on the open cell target alone: `signoff run signoff/fxdm.toml -j 8 --release` on build `rel13`, in a clean checkout of commit 7bd6ea5 beside the locked limits, printed `PASS  record  19 of 19 items passed` and `SIGNOFF FAIL fxdm (not signed off): 28 passed; failed: goals` (`runs/24_signoff_rel13.rst`).
- A client that was withheld until its queue held 256 blocks cannot drain while a client on most of the other slots runs at the full rate; it loses the blocks beyond its 256 (design review, finding R3-1), as in release 1.0.
- Eight mutants of the whole run survive the testbench; the design review argues two of them (97, 107) as unable to change an output and names the unit test that catches each of the other six, which the locked testbench does not.
- The DRC deck samples a share of the die's windows in each run: the whole run and a second draw together checked at most 282 of the 703 windows.
- No dynamic IR drop has been analysed.

The block is flat, so the flat timing that the sign-off command reads is its sign-off timing.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs, in three lanes side by side, the sign-off command's function checks (lock, design, bench, mutants, coverage), every unit testbench and the Python tests (including the tests that show each of the project's own checks failing on a bad input), and the flow from synthesis through placement with the flow checks, equivalence and the floorplan check, followed by the scan shift check on the placed netlist and the early sign-off checks on the placed design.
It ends with a line `ci: N passed, M failed`, and took 20 minutes from a clean checkout of commit 2b1ae13 (14 passed, 0 failed) while a sign-off run shared the machine, and 16 minutes 48 seconds from one of commit abc4409 with the machine to itself.

Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist in `build/fxdm/synth/` |
| `make place` | Floorplan, grid, scan and placement in `build/fxdm/floorplan/` and `build/fxdm/place/` |
| `make ci-flow` | Placement, then flow checks, equivalence and the floorplan check |
| `make image` | Picture of the placed layout |
| `make final` | Clock trees, routing, routed repair, fill, GDS and hand-off views in `build/fxdm/final/` (about 5 minutes on 8 threads from a clean checkout when the machine is otherwise idle) |
| `make signoff` | `make final`, the whole sign-off run with its figures recorded in `runs/signoff.csv`, then the clock report, the slack report between domains, and the reset, divider edge and scan shift checks on the final netlist (3 hours 6 minutes for build rel13 from a clean checkout, at 8 threads and 3 jobs) |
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
| `doc/plan.rst` | Specification: stream format, clocks and resets, clock gating, units, size, latency, client buffer |
| `doc/interface.rst` | Ports, registers, and the outcome where requests meet |
| `doc/floorplan.rst` | Outline, regions, macros, pins, power grid and clock trees, derived from the synthesis of the frozen RTL |
| `doc/integration.rst` | Placing the block at the chip top, and what changed from release 1.0 |
| `doc/handoff.rst` | The hand-off views, their modes and corners |
| `doc/release_notes.rst` | Releases 1.1 and 1.0 |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `runs/` | The run table and a record of each run that decided something |
