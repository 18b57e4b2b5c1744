# Khunjerab-FXDM

Khunjerab-FXDM is a FlexE-over-OTN group demapper.
It takes one 200G FlexE group, carried as two 100G instances in two 128-bit OTN payload streams, locks to the 66b blocks and the FlexE overhead, deskews the two instances, and sorts the 40 calendar slots into eight client queues that a rate adapter drains against credits.
It is one flat ASAP7 block with 22 SRAM macros, clocked at 1062.5 MHz, with half-rate and quarter-rate clocks divided on the block.
Release 1.3 switches the group calendar at a multiframe start only to a calendar rebuilt whole from one set of inputs, keeps the instance order of the last realignment while the group is aligned, and is laid out whole from its source.

![Floorplan: macros, regions and pin sides](doc/floorplan.png)

The picture shows the floorplan of the release 1.3 layout: the deskew macros in the west half and the client-buffer macros in the east half, on the north and south edges, the five regions, and the pin groups on their edges. The routed layout is in `runs/fxdm_routed.png`.

## Targets and results

The layout of release 1.3 is build `r13`, which `make signoff` built from a clean checkout of commit 6445c38 at 8 threads, beside the locked limits, and then judged with `signoff/fxdm.toml` (2 hours 35 minutes in all, `runs/36_signoff_r13.rst`).
The sign-off printed:

    SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release 1.3 is **not signed off**: its cell count at synthesis, 123,078, misses the release target of 96,000, which is the one open item and stands in `signoff/pending`. Every other check and goal passed, and so did the project's own checks on the layout.
Figures name the run that made them, and the run records in `runs/` say how.
Releases 1.2, 1.1 and 1.0 are described in `doc/release_notes.rst`, with how to build them again.

| Target | Limit | Release 1.3 (build r13, commit 6445c38) | Source |
|---|---|---|---|
| One calendar for every multiframe, whatever the timing of a `CLIENT_NUM` write or a calendar update | all old or all new, never a mix | met: a `CLIENT_NUM` write at each of the 24 core cycles before a multiframe start reaches the deinterleaver, and entry changes at every offset of the rebuild window, each judged per multiframe | bench run `client_switch` in the sign-off bench; `tests/unit/run_calendar.sh` |
| Instance order while aligned | the order of the last realignment, no block lost or misrouted | met: order changes and equal numbers while aligned, with and without 570 blocks of skew | bench runs `swap_short`, `swap_short_skew`, `equal_short`, `equal_short_skew` |
| Setup, func and shift, SS, TT and FF | no negative slack | +72.7 ps (func, SS, into a free-count register of the client buffer); the macro paths among them are estimates (next rows) | sign-off slack, build r13 |
| Worst hold, func and shift, FF | at least +5.0 ps | +5.8 ps (shift, from the write crossbar into the client buffer's block registers); +6.5 ps in func, at a macro input and so an estimate | sign-off slack, build r13 |
| Macro read and input paths, SS and FF, func and shift | no negative slack | estimates on the typical-only SRAM views (tt_1.0_25.0, 0.7 V, 25 C): worst setup +124.5 ps (input, SS), worst hold +6.5 ps (input, FF), read paths +520.6 ps setup at SS; worst setup and hold if the macro arcs moved by the kit's own cell ratios, +98.7 ps and +20.4 ps, a what-if | macro path report, build r13 (`runs/handoff_macro_paths.rst`) |
| Power at the workload, TT | at most 100.8 mW | 87.6 mW, of which the macros' share is an estimate on the abstract SRAM model | sign-off power, build r13 |
| Cells at synthesis | at most 96,000 (the locked limits hold 96,000, which the size check passes up to 144,000) | 123,078 (23,730 registers), missed | sign-off size, build r13; `signoff/pending` |
| Die | at most 69,817 um2 | 365.04 um by 183.60 um, 67,021 um2 | sign-off size |
| Throughput, all 40 slots over eight clients | at least 3,125 M blocks/s | 3,199.4 M blocks/s | testbench `test=workload`, sign-off bench, build r13 |
| Lost blocks in the workload | 0 | 0 | the same run |
| Latency, ingress to client-buffer write | at most 18 core cycles | 14, spread 0 | testbench `test=relock`, the same sign-off |
| Insertion delay, clk_core / clk_half / clk_qtr | 350 / 420 / 420 ps | 338.7 / 359.5 / 379.5 ps at SS | clock report, build r13 |
| Skew within a domain | 80 ps | 60.5 ps (clk_core, SS) | clock report, build r13 |
| Skew at every crossing register, core, half and quarter | 80 ps | 69.9 ps at SS and 42.9 ps at FF, the worst of 7,624 register pairs (every launching register of 2,358 crossing endpoints) | clock report, build r13 |
| Skew at every gate enable across those domains | 80 ps | 21.5 ps at SS, 12.1 ps at FF (168 pairs) | clock report, build r13 |
| Port registers from their mean clock arrival | 25 ps | 18.6 ps (func), 20.8 ps (shift) at SS | clock report, build r13 |
| Static IR drop | 3% per rail | VDD 0.99%, VSS 0.92% | sign-off ir, build r13 |
| DRC, rules beyond a stock block's | 0 | 0 in 141 of 703 windows | sign-off drc, build r13 |
| Line and branch coverage | 90% | 99.3% / 98.6% | sign-off coverage, build r13 |
| Mutants caught, all modules / control | 85% / 70% | 30 of 30 (100%) / 17 of 20 (85%), mutant 91 proved equivalent; survivors 97, 105 and 109 (design review, section Mutants that survive) | sign-off mutants, build r13 |
| Scan chains shifted end to end | 16 | 16 (23,714 flops; 144 spare flops outside the chains) | scan shift check on the final netlist, build r13 |
| Hand-off views against the layout and flat timing | within 10 ps | 6.4 ps at SS, 3.5 ps at FF | `make handoff` on build r13 |

The macro views are characterized at one typical point only and are read unchanged at SS and FF, with a 10% derate, so every macro path figure is an estimate; the integration guide, section Timing, gives the margins for judging the real macros.
The block is flat, so the flat timing that the sign-off command reads is its sign-off timing.

## What is closed and what is open

Closed:
- The calendar switch: the calendar tables mark every part stale when `CLIENT_NUM`, a calendar entry or the instance order changes, and the deinterleaver takes a new calendar at a multiframe start only once every part has been rebuilt, so a multiframe goes wholly by the old or the new calendar (design review, finding R6-1; `runs/34_calendar_switch.rst`).
- Instance numbers that change order or become equal while the group is aligned keep the order of the last realignment and the calendar ready (design review, finding R5-5). The former listed miss `swap_short` is an ordinary bench run, with three more cases.
- The release 1.2 change is part of the source, and the layout is built whole by `make final`: spare cells after the tree stage (floorplan description, section Spare cells), the routed repair timed on the wires as sign-off extracts them, and the hand-off SPEF from the same extractor.
- The clock report measures every launching register of each crossing endpoint and gate enable, and the macro paths are reported apart, as estimates (`make macro-paths`).
- The project's own checks on build r13: clock report, macro path report, domain slack, reset check, divider edge check, scan shift check, and the hand-off view check.
- Equivalence of the final netlist with the RTL passes in the whole sign-off, so no equivalence point stays open for release 1.3.
- `make signoff` from a clean checkout of commit 6445c38 rebuilt the layout with the same final DEF and netlist, byte for byte, as the build that the own checks and the run records read (`runs/36_signoff_r13.rst`).

Open:
- Cells at synthesis: 123,078 against 96,000 (three attempts in release 1.1, `runs/20_clock_gating_synthesis.rst`), listed in `signoff/pending`.
- An instance order change while the group is not aligned, shortly before it realigns, deletes the first multiframe after the realignment (design review, finding R6-2). The unit case stays in as a listed miss of `tests/unit/run_calendar.sh`.
- A client that was withheld until its queue held 256 blocks cannot drain while a client on most of the other slots runs at the full rate (design review, finding R3-1), as in releases 1.0 to 1.2.
- The macro path figures are estimates on the typical-only SRAM views.
- The DRC deck samples a share of the die's windows in each run, and no dynamic IR drop has been analysed.
- The release bars (`SIGNOFF_FLAGS=--release`) were not run on build r13; with the cell target open they cannot pass.
- Mutant 105 survives the sign-off's bench, which does not make the calendar usable just before a multiframe start; the calendar unit bench catches it. Mutant 109 survives it as well, and the client buffer's unit bench catches it in its case list restart (design review, section Mutants that survive).
- The configuration of release 1.2 (`signoff/fxdm_eco1.toml`, run at commit ef02d82) keeps its `tool:` row: its equivalence check still leaves one register undecided with sign-off 1.6d, tried again on build `eco1f` rebuilt at that commit.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs, in three lanes side by side, the bench patch applied to a copy and the sign-off command's function checks on it (lock, design, bench, mutants, coverage), every unit testbench and the Python tests (including the tests that show each of the project's own checks failing on a bad input), and the flow from synthesis through placement with the flow checks, equivalence and the floorplan check, followed by the scan shift check on the placed netlist and the early sign-off checks on the placed design.
It ends with a line `ci: N passed, M failed`. From a clean checkout of commit 2e342e9, with the machine to itself, it printed `ci: 16 passed, 0 failed` in 17 minutes 44 seconds; commit 6445c38, with the whole sign-off sharing the machine, took 23 minutes 25 seconds. It first checks that 10 GB are free, since a run on a full disk stops part way with write errors (`CI_NEED_GB` sets the figure).

Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist in `build/fxdm/synth/` |
| `make place` | Floorplan, grid, scan and placement in `build/fxdm/floorplan/` and `build/fxdm/place/` |
| `make ci-flow` | Placement, then flow checks, equivalence and the floorplan check |
| `make image` | Picture of the placed layout |
| `make final` | Clock trees, spare cells, routing, routed repair, fill, GDS and hand-off views in `build/fxdm/final/` (about 25 minutes on 8 threads from a clean checkout) |
| `make bench-source`, `make bench` | The bench patch applied to a copy in `build/fxdm/bench/source/`, and the bench's 12 runs |
| `make units` | Every unit testbench and the model tests |
| `make own-checks` | The clock report, the macro path report, the slack report between domains, and the reset, divider edge and scan shift checks on the final layout |
| `make signoff` | The layout, its whole sign-off run with its figures recorded in `runs/signoff.csv`, and then `make own-checks` (2 hours 35 minutes from a clean checkout at 8 jobs and 8 threads) |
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
| `doc/integration.rst` | Placing the block at the chip top, its timing, and what changed in release 1.3 |
| `doc/handoff.rst` | The hand-off views, their modes and corners |
| `doc/release_notes.rst` | Releases 1.3, 1.2, 1.1 and 1.0 |
| `eco/README.rst` | The files of the release 1.2 engineering change and the commit at which they run |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `runs/` | The run table and a record of each run that decided something |
