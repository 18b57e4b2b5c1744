# Khunjerab-FXDM

Khunjerab-FXDM is a FlexE-over-OTN group demapper.
It takes one 200G FlexE group, carried as two 100G instances in two 128-bit OTN payload streams, locks to the 66b blocks and the FlexE overhead, deskews the two instances, and sorts the 40 calendar slots into eight client queues that a rate adapter drains against credits.
It is one flat ASAP7 block with 22 SRAM macros, clocked at 1062.5 MHz, with half-rate and quarter-rate clocks divided on the block.
Release 1.2 adds per-client HIGH_WATER registers and spare cells, as an engineering change on the routed layout of release 1.1, which clocks the register groups and macros through clock gates.

![Floorplan: macros, regions and pin sides](doc/floorplan.png)

The picture shows the floorplan, which release 1.2 keeps: the deskew macros in the west half and the client-buffer macros in the east half, on the north and south edges, the five regions, and the pin groups on their edges. The routed layout of release 1.1 is in `runs/fxdm_routed.png`.

## Targets and results

The layout of release 1.2 is build `eco1f`: the release 1.1 layout (build `rel13`, commit 8770750) changed by `make eco1-final` with the flow of commit 4d5ebba at 6 threads.
Its sign-off configuration is `signoff/fxdm_eco1.toml`, with the locked limits, a `[frozen]` table against the release 1.1 layout and the release 1.2 goals.
Figures name the run that made them, and the run records in `runs/` say how.
Releases 1.1 and 1.0 are described in `doc/release_notes.rst`, with how to build them again.

Release 1.2 is **not signed off**.
The whole sign-off of build `eco1f`, in this checkout beside the locked limits (lock compared), took 2 hours 17 minutes (`runs/32_signoff_eco1f.rst`) and printed:

    SIGNOFF FAIL fxdm_eco1 (not signed off): 27 passed; failed: goals; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Every goal passed. The goals check failed only on the row of `signoff/pending` that still listed the nets rerouted as open, now removed, since the nets rerouted came to 2,673 against 2,833. One item stays open in `signoff/pending`: one register that the equivalence check leaves undecided, which the change does not touch and an own proof decides (`runs/28_cone_proof.rst`). Every other check passed, and so did the project's own checks on the layout. `make eco1` from a clean clone of commit 4d5ebba rebuilt both layouts byte for byte (final DEF and netlist). `make signoff` from a clean checkout was last run on commit 6eb73a4, the earlier layout `eco1` (`runs/30_make_signoff_clean.rst`), and not on build `eco1f`.

The release bars on the same build (`signoff run signoff/fxdm_eco1.toml --release -j 8`, 2 hours 20 minutes, `runs/33_release_eco1f.rst`) printed:

    SIGNOFF FAIL fxdm_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

They fail on the equivalence point alone, because they count every item of `signoff/pending` as failed; every goal and the record comparison passed.

| Target | Limit | Release 1.2 | Source |
|---|---|---|---|
| HIGH_WATER[c] as specified | every outcome of the requests-meet table checked | checked in the top-level bench (full queue, backlog, all withheld, resets, registers) and in the unit cases of the client buffer and register port | sign-off bench, whole run of build eco1f; `make eco1-units` |
| Release 1.1 cells moved | 0 | 0 (1,870 added, 367 removed, 0 resized) | sign-off frozen, whole run of build eco1f |
| Nets rerouted | at most 2,833 (2% of 141,670) | 2,673 (build eco1: 3,276) | sign-off frozen, whole run of build eco1f; `runs/31_functional_patch.rst` |
| Worst hold, func and shift, FF | at least +5.0 ps (1.1: +1.8 ps) | +6.9 ps (func), +6.0 ps (shift) | sign-off slack, whole run of build eco1f |
| Power at the workload, TT | at most 100.8 mW (1.1: 98.8 mW) | 87.9 mW, of which 55.3 mW the macros (an estimate on the abstract SRAM model); the release 1.2 workload run is shorter than 1.1's, so the figures do not compare directly | sign-off power, whole run of build eco1f |
| Setup, func and shift, SS, TT and FF | no negative slack | +20.2 ps (func, SS, inside the client count adder, whose outputs now also feed the marks; 1.1: +56.8 ps) | sign-off slack, whole run of build eco1f |
| Cells at synthesis | release 1.1 target at most 96,000; 96,000 in the locked limits, which the size check passes up to 144,000 | 121,859 (23,719 registers); release 1.1 missed its target at 120,489 | sign-off size, whole run of build eco1f |
| Die | at most 69,817 um2 | 365.04 um by 183.60 um, 67,021 um2, unchanged | sign-off size |
| Throughput, all 40 slots over eight clients | at least 3,125 M blocks/s | 3,199.4 M blocks/s | testbench `test=workload`, sign-off bench, build eco1f |
| Lost blocks in the workload | 0 | 0 | the same run |
| Latency, ingress to client-buffer write | at most 18 core cycles | 14, spread 0 | testbench `test=relock`, the same sign-off |
| Insertion delay, clk_core / clk_half / clk_qtr | 350 / 420 / 420 ps | 340.6 / 367.8 / 386.2 ps at SS | clock report, build eco1f |
| Skew within a domain, at crossings, at gate enables | 80 ps | 53.5, 72.0 and 51.3 ps at SS | clock report, build eco1f |
| Port registers from their mean clock arrival | 25 ps | 14.7 ps (func), 20.4 ps (shift) at SS | clock report, build eco1f |
| Static IR drop | 3% per rail | VDD 1.06%, VSS 0.93% | sign-off ir, whole run of build eco1f |
| DRC, rules beyond a stock block's | 0 | 0 in 141 of 703 windows | sign-off drc, whole run of build eco1f |
| Line and branch coverage | 90% | 99.3% / 98.5% | sign-off coverage, whole run of build eco1f |
| Mutants caught, all modules / control | 85% / 70% | 30 of 30 (100%) / 18 of 20 (90%); survivors 97 and 107, argued in the design review | sign-off mutants, whole run of build eco1f |
| Scan chains shifted end to end | 16 | 16 (23,703 flops, 72 new in chain 5; 144 spare flops outside the chains) | scan shift check on the final netlist, build eco1f |
| Hand-off views against the layout and flat timing | within 10 ps | 7.0 ps at SS, 3.5 ps at FF | `make eco1-handoff` on build eco1f |

## What is closed and what is open

Closed:
- The HIGH_WATER registers: specified in the interface description and the specification, in the reference model, checked by unit cases and the top-level bench of the patch (`eco/`), and reviewed (design review, section Release 1.2 review, findings R5-1 to R5-4, each fixed).
- The register port takes the core reset through a plain synchronizer, so a core reset near a clk_mgmt edge cannot split the handshake (finding R5-1).
- The engineering change on the routed release 1.1 database (`flow/eco1_*.tcl`, `make eco1-final`): the patch is proved against the new netlist before it is applied, no release 1.1 cell moves or changes size, and 36 clusters of spare cells are placed for later metal-only changes (floorplan guide, section Spare cells).
- The flow's hold at FF now reads as sign-off does: the difference was the router's own extraction (`runs/25_hold_correlation.rst`).
- The project's own checks on the release 1.2 layout: clock report, domain slack, reset check, divider edge check, scan shift check, and the hand-off view check.
- The release 1.2 bench catches the six mutants that only unit tests caught in release 1.1.
- Nets rerouted: 2,673 against the target of 2,833. The patch script takes a net from the database wherever the solver proves it equal, or complementary, to logic of the new synthesis, so the change adds 728 patch cells instead of 929 and removes 367 instead of 458 (`runs/31_functional_patch.rst`).
- `make eco1` from a clean clone rebuilds both layouts byte for byte (`runs/32_signoff_eco1f.rst`); `make signoff` from a clean checkout did so for the earlier layout `eco1` and ended `SIGNOFF OPEN` for both configurations (`runs/30_make_signoff_clean.rst`).

Open:
- Equivalence: the sign-off's check leaves one register, `u_cbuf.g_bank[5].u_bank.more_free`, undecided, also with sign-off 1.6d (`runs/28_cone_proof.rst`). The change does not touch its logic, but the synthesis of the patched copy rebuilt its cone, a count of free bits compared with a summed reserve. It is listed in `signoff/pending` as a fault of the checker. Standing in: `make eco1-cone-proof` proves the next state of that register in all eight banks equal between the final netlist and the new synthesis, cone by cone, with no conflict budget; the patch's whole-database simulation and the sign-off's random comparison with the RTL also cover it.
- Release 1.1 still misses its cell target (120,489 against 96,000, three attempts), and release 1.2 keeps that synthesis.
- Instance numbers whose order changes while the group stays aligned misroute whole multiframes, because the group calendar follows the numbers as they arrive while the lanes keep the order set at realignment; equal numbers while aligned delete whole multiframes (design review, finding R5-5, present since release 1.0). It was found by a probe of the bench and analysed on the RTL. A fix of about 8 cells passes in RTL simulation but is not in release 1.2, and the case stays in as a listed miss (`make eco1-misses`, run by CI). The integration guide tells you how to see the condition.
- A client that was withheld until its queue held 256 blocks cannot drain while a client on most of the other slots runs at the full rate (design review, finding R3-1), as in releases 1.0 and 1.1.
- The DRC deck samples a share of the die's windows in each run, and no dynamic IR drop has been analysed.
- The release bars fail on the equivalence point alone, which stands in `signoff/pending` (`runs/33_release_eco1f.rst`).
- `make signoff` from a clean checkout has not been run on build `eco1f`: it takes about 4 hours for both releases.

The block is flat, so the flat timing that the sign-off command reads is its sign-off timing.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs, in three lanes side by side, the sign-off command's function checks (lock, design, bench, mutants, coverage) of release 1.1, then the release 1.2 patch applied to a copy with its lock, design and bench checks and its unit and model tests, every unit testbench and the Python tests (including the tests that show each of the project's own checks failing on a bad input), the listed miss of the release 1.2 bench (`make eco1-misses`), and the flow from synthesis through placement with the flow checks, equivalence and the floorplan check, followed by the scan shift check on the placed netlist and the early sign-off checks on the placed design.
It ends with a line `ci: N passed, M failed`. From a clean checkout of commit ccae326, with a sign-off run sharing the machine, it printed `ci: 18 passed, 0 failed` in 29 minutes 21 seconds; commit 7ad2bf1, with the machine to itself, took 21 minutes 4 seconds. It first checks that 10 GB are free, since a run on a full disk stops part way with write errors (`CI_NEED_GB` sets the figure).

Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlist in `build/fxdm/synth/` |
| `make place` | Floorplan, grid, scan and placement in `build/fxdm/floorplan/` and `build/fxdm/place/` |
| `make ci-flow` | Placement, then flow checks, equivalence and the floorplan check |
| `make image` | Picture of the placed layout |
| `make final` | Clock trees, routing, routed repair, fill, GDS and hand-off views in `build/fxdm/final/` (about 5 minutes on 8 threads from a clean checkout when the machine is otherwise idle) |
| `make eco1-source`, `make eco1-synth`, `make eco1-units` | The release 1.2 patch applied to a copy in `build/fxdm/eco1/source/`, its synthesis, and its unit and model tests |
| `make eco1-final` | The release 1.2 change on the routed release 1.1 database, through patch, insertion, routing, repair and fill, in `build/fxdm/eco1/` (about 16 minutes on 6 threads) |
| `make eco1-handoff`, `make eco1-handoff-reports`, `make eco1-checks` | The release 1.2 views and their check, its tables in `runs/`, and the project's own checks on its layout, with the cone proof |
| `make eco1-cone-proof` | Proof of the free-count register of all eight client buffer banks between the release 1.2 final netlist and its synthesis, which stands in for the equivalence point that the sign-off leaves undecided (about 2 minutes) |
| `make eco1-misses` | The listed miss of the release 1.2 bench, `swap_short` (finding R5-5), which must still fail as listed (about 4 minutes) |
| `make signoff` | Both layouts, each configuration's whole sign-off run with its figures recorded in `runs/signoff.csv`, each followed by the clock report, the slack report between domains, and the reset, divider edge and scan shift checks on its final netlist (4 hours 3 minutes for both releases from a clean checkout at 8 jobs and 8 threads) |
| `make handoff` | The hand-off views in `build/fxdm/handoff/`, checked against the layout and flat timing (see `doc/handoff.rst`) |
| `make handoff-reports` | The divider edge and domain slack tables in `runs/` |
| `make floorplan-image` | `doc/floorplan.png`, macros, regions and pin sides, from the final DEF |
| `make layout-image` | `runs/fxdm_routed.png`, the routed layout, from the final DEF |

Each stage saves a database and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder; it is never committed.

## Tools

The project needs the sign-off command `signoff`, which judges every check of the block from `signoff/fxdm.toml` (release 1.1) and `signoff/fxdm_eco1.toml` (release 1.2) with the locked limits in `signoff/fxdm.limits.toml`.
Synthesis, placement and routing, simulation and equivalence run through `tools/`, whose `README.rst` gives the tools, their versions and the step each one runs.
The open tools used beside them are OpenROAD (pictures, DEF reading, and the extraction of the release 1.2 repair and hand-off parasitics), Verilator (the testbenches), KLayout (the GDS merge), z3 (the proofs of the release 1.2 patch), ABC as `yosys-abc` (the cone proof) and Python 3 with pytest.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | Specification: stream format, clocks and resets, clock gating, units, size, latency, client buffer |
| `doc/interface.rst` | Ports, registers, and the outcome where requests meet |
| `doc/floorplan.rst` | Outline, regions, macros, pins, power grid and clock trees, derived from the synthesis of the frozen RTL |
| `doc/integration.rst` | Placing the block at the chip top, and what changed in releases 1.1 and 1.2 |
| `doc/handoff.rst` | The hand-off views, their modes and corners |
| `doc/release_notes.rst` | Releases 1.2, 1.1 and 1.0 |
| `eco/README.rst` | The release 1.2 patch and what it changes |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `runs/` | The run table and a record of each run that decided something |
