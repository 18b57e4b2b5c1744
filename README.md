# Khunjerab-FXDM

Khunjerab-FXDM is a FlexE-over-OTN group demapper.
It takes one 200G FlexE group, carried as two 100G instances in two 128-bit OTN payload streams, locks to the 66b blocks and the FlexE overhead, deskews the two instances, and sorts the 40 calendar slots into eight client queues that a rate adapter drains against credits.
It is one flat ASAP7 block with 22 SRAM macros, clocked at 1062.5 MHz, with half-rate and quarter-rate clocks divided on the block.
Release 1.4 copies the group calendar that C names at every multiframe start, from tables that always hold one whole set of inputs, and applies the instance order where the tables are read. It is laid out whole from its source.

![Floorplan: macros, regions and pin sides](doc/floorplan.png)

The picture shows the floorplan of the release 1.4 layout: the deskew macros in the west half and the client-buffer macros in the east half, on the north and south edges, the five regions, and the pin groups on their edges. The routed layout is in `runs/fxdm_routed.png`.

## Targets and results

The layout of release 1.4 is build `r14`, which `make signoff` built from a clean checkout of commit ed0eadc at 8 threads, beside the locked limits, and then judged with `signoff/fxdm.toml` (2 hours 2 minutes in all, `runs/39_signoff_r14.rst`).
The sign-off printed:

    SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.4 is **not signed off**: its cell count at synthesis, 123,634, misses the release target of 96,000, which is the one open item and stands in `signoff/pending`. Every other check and goal passed, and so did the project's own checks on the layout.
Figures name the run that made them, and the run records in `runs/` say how.
Releases 1.3, 1.2, 1.1 and 1.0 are described in `doc/release_notes.rst`, with how to build them again.

| Target | Limit | Release 1.4 (build r14, commit ed0eadc) | Source |
|---|---|---|---|
| The calendar that C names for every multiframe, whatever table input changes next to its start | one whole set of inputs, old or new; no switch put off, no multiframe deleted while both calendars are valid | met: `CLIENT_NUM` writes of the value held and moves of an unused client at each core cycle from 21 before to 2 after a multiframe start at which C changes, entry updates of the calendar not in use next to every start, and order changes before four realignments, every block judged | bench runs `client_rewrite`, `entry_update`, `entry_update_fixed`, `order_realign` and `client_switch` in the sign-off bench; `tests/unit/run_calendar.sh` |
| Instance order while aligned | the order of the last realignment, no block lost or misrouted | met: order changes and equal numbers while aligned, with and without 570 blocks of skew | bench runs `swap_short`, `swap_short_skew`, `equal_short`, `equal_short_skew` |
| Setup, func and shift, SS, TT and FF | no negative slack | +84.9 ps (func, SS, into `more_free` of a client buffer bank); the macro paths among them are estimates (next rows) | sign-off slack, build r14 |
| Worst hold, func and shift, FF | at least +5.0 ps | +6.3 ps in both modes (one scan path between two queue registers of the client buffer, which the functional mode times too) | sign-off slack, build r14 |
| Macro read and input paths, SS and FF, func and shift | no negative slack | estimates on the typical-only SRAM views (tt_1.0_25.0, 0.7 V, 25 C): worst setup +127.3 ps (input, SS), worst hold +9.1 ps (input, FF), read paths +522.4 ps setup at SS; worst setup and hold if the macro arcs moved by the kit's own cell ratios, +101.6 ps and +23.0 ps, a what-if | macro path report, build r14 (`runs/handoff_macro_paths.rst`) |
| Power at the workload, TT | at most 100.8 mW | 88.1 mW, of which the macros' share is an estimate on the abstract SRAM model | sign-off power, build r14 |
| Cells at synthesis | at most 96,000 (the locked limits hold 96,000, which the size check passes up to 144,000) | 123,634 (24,049 registers), missed | sign-off size, build r14; `signoff/pending` |
| Die | at most 69,817 um2 | 365.04 um by 183.60 um, 67,021 um2 | sign-off size |
| Throughput, all 40 slots over eight clients | at least 3,125 M blocks/s | 3,199.4 M blocks/s | testbench `test=workload`, sign-off bench, build r14 |
| Lost blocks in the workload | 0 | 0 | the same run |
| Latency, ingress to client-buffer write | at most 18 core cycles | 14, spread 0 | testbench `test=relock`, the same sign-off |
| Clock slew at TT | 60 ps | 57.3 ps | sign-off clocks, build r14 |
| Static IR drop | 3% per rail | VDD 0.99%, VSS 0.88% | sign-off ir, build r14 |
| DRC, rules beyond a stock block's | 0 | 0 in 141 of 703 windows | sign-off drc, build r14 |
| Line and branch coverage | 90% | 99.3% / 98.6% | sign-off coverage, build r14 |
| Mutants caught, all modules / control | 85% / 70% | 30 of 30 (100%) / 18 of 20 (90%), mutant 91 proved equivalent; survivors 97 and 107 (design review, section Mutants that survive) | sign-off mutants, build r14 |
| Insertion delay, clk_core / clk_half / clk_qtr | 350 / 420 / 420 ps | 337.4 / 345.8 / 379.4 ps at SS | clock report, build r14 |
| Skew within a domain | 80 ps | 35.2 ps (clk_core, SS) | clock report, build r14 |
| Skew at every crossing register, core, half and quarter | 80 ps | 61.4 ps at SS and 36.2 ps at FF, the worst of 11,305 register pairs (every launching register of 2,358 crossing endpoints) | clock report, build r14 |
| Skew at every gate enable across those domains | 80 ps | 25.8 ps at SS, 10.5 ps at FF | clock report, build r14 |
| Port registers from their mean clock arrival | 25 ps | 15.9 ps (func, clk_core), 18.7 ps (shift) at SS | clock report, build r14 |
| Scan chains shifted end to end | 16 | 16 (24,033 flops; 144 spare flops outside the chains) | scan shift check on the final netlist, build r14 |
| Hand-off views against the layout and flat timing | within 10 ps | 8.1 ps at SS, 4.1 ps at FF | `make handoff` on build r14 |

The macro views are characterized at one typical point only and are read unchanged at SS and FF, with a 10% derate, so every macro path figure is an estimate; the integration guide, section Timing, gives the margins for judging the real macros.
The block is flat, so the flat timing that the sign-off command reads is its sign-off timing.

## What is closed and what is open

Closed:
- The calendar copy: the calendar tables rebuild into a working copy and copy it whole into the tables that the deinterleaver and the `CAL_A` and `CAL_B` registers read whenever every part is built from the same inputs, and the deinterleaver copies the calendar that C names at every multiframe start, so no table input change next to a start puts off a switch or splits a multiframe (design review, findings R7-1 and R6-1; `runs/37_calendar_copy.rst`).
- An instance order change while not aligned, just before a realignment, no longer deletes the first multiframe after it: the tables keep their entries by instance, and the order is applied where they are read (design review, finding R6-2). The former listed miss `d just before realignment` passes, and `tests/unit/run_calendar.sh` lists no miss.
- Instance numbers that change order or become equal while the group is aligned keep the order of the last realignment and the calendar ready (design review, finding R5-5).
- The project's own checks on build r14: clock report, macro path report, domain slack, reset check, divider edge check, scan shift check, and the hand-off view check (`runs/38_layout_r14.rst`).
- Equivalence of the final netlist with the RTL passes in the whole sign-off.
- `make signoff` from a clean checkout of commit ed0eadc rebuilt the layout with the same final DEF and netlist, byte for byte, as the build that the own checks and the run records read (`runs/39_signoff_r14.rst`).

Open:
- Cells at synthesis: 123,634 against 96,000 (three attempts in release 1.1, `runs/20_clock_gating_synthesis.rst`), listed in `signoff/pending`.
- A client that was withheld until its queue held 256 blocks cannot drain while a client on most of the other slots runs at the full rate (design review, finding R3-1), as in releases 1.0 to 1.3.
- The macro path figures are estimates on the typical-only SRAM views.
- The DRC deck samples a share of the die's windows in each run, and no dynamic IR drop has been analysed.
- The release bars (`SIGNOFF_FLAGS=--release`) were not run on build r14; with the cell target open they cannot pass.
- Mutants 97 and 107 survive the sign-off's bench. Its 107 is the change listed as mutant 109 in the design review, which the client buffer's unit bench catches in its case list restart; 97 cannot change an output (design review, section Mutants that survive).
- The configuration of release 1.2 (`signoff/fxdm_eco1.toml`, run at commit ef02d82) keeps its `tool:` row: its equivalence check still leaves one register undecided with sign-off 1.6d, tried again on build `eco1f` rebuilt at that commit.
- Table input changes that recurred less than five quarter-rate cycles apart for a long time would hold the old tables and keep `STATUS[13]` low; the register port and the overhead cannot produce them, and no test drives them (design review, section Release 1.4 findings).
- The clk_mgmt tree of build r14 has 250.5 ps of insertion at SS, against 171.6 ps in release 1.3, which no limit bounds but which moves the point to which the chip balances clk_mgmt (integration guide, section Clocks).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs, in three lanes side by side, the bench patch applied to a copy and the sign-off command's function checks on it (lock, design, bench, mutants, coverage), every unit testbench and the Python tests (including the tests that show each of the project's own checks failing on a bad input), and the flow from synthesis through placement with the flow checks, equivalence and the floorplan check, followed by the scan shift check on the placed netlist and the early sign-off checks on the placed design.
It ends with a line `ci: N passed, M failed`. From a clean checkout of commit ea8bf3a (the last commit before this line changed), it printed `ci: 16 passed, 0 failed` in 21 minutes 3 seconds; commit ed0eadc, with the whole sign-off sharing the machine, took 19 minutes 49 seconds. It first checks that 10 GB are free, since a run on a full disk stops part way with write errors (`CI_NEED_GB` sets the figure).

Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist in `build/fxdm/synth/` |
| `make place` | Floorplan, grid, scan and placement in `build/fxdm/floorplan/` and `build/fxdm/place/` |
| `make ci-flow` | Placement, then flow checks, equivalence and the floorplan check |
| `make image` | Picture of the placed layout |
| `make final` | Clock trees, spare cells, routing, routed repair, fill, GDS and hand-off views in `build/fxdm/final/` (about 12 minutes on 8 threads from a clean checkout, synthesis included) |
| `make bench-source`, `make bench` | The bench patch applied to a copy in `build/fxdm/bench/source/`, and the bench's 12 runs |
| `make units` | Every unit testbench and the model tests |
| `make own-checks` | The clock report, the macro path report, the slack report between domains, and the reset, divider edge and scan shift checks on the final layout |
| `make signoff` | The layout, its whole sign-off run with its figures recorded in `runs/signoff.csv`, and then `make own-checks` (about 2 hours from a clean checkout at 8 jobs and 8 threads) |
| `make handoff` | The hand-off views in `build/fxdm/handoff/`, checked against the layout and flat timing (see `doc/handoff.rst`) |
| `make handoff-reports` | The divider edge, domain slack and macro path tables in `runs/` |
| `make floorplan-image` | `doc/floorplan.png`, macros, regions and pin sides, from the final DEF |
| `make layout-image` | `runs/fxdm_routed.png`, the routed layout, from the final DEF |

Each stage saves a database and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder; it is never committed.
The scripts of the release 1.2 engineering change stay in the tree and run at commit ef02d82 (`eco/README.rst`).

## Tools

The project needs the sign-off command `signoff`, which judges every check of the block from `signoff/fxdm.toml` with the locked limits in `signoff/fxdm.limits.toml`.
Synthesis, placement and routing, simulation and equivalence run through `tools/`, whose `README.rst` gives the tools, their versions and the step each one runs.
The open tools used beside them are OpenROAD (pictures, DEF reading, and the extraction for the routed repair and the hand-off parasitics), Verilator (the testbenches), KLayout (the GDS merge) and Python 3 with pytest.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Specification: stream format, clocks and resets, clock gating, units, size, latency, client buffer |
| `doc/interface.rst` | Ports, registers, and the outcome where requests meet |
| `doc/floorplan.rst` | Outline, regions, macros, pins, power grid, clock trees and spare cells |
| `doc/integration.rst` | Placing the block at the chip top, its timing, and what changed in release 1.4 |
| `doc/handoff.rst` | The hand-off views, their modes and corners |
| `doc/release_notes.rst` | Releases 1.4, 1.3, 1.2, 1.1 and 1.0 |
| `eco/README.rst` | The files of the release 1.2 engineering change and the commit at which they run |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `runs/` | The run table and a record of each run that decided something |
