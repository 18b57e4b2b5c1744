Khunjerab-FXDM release notes
============================

Khunjerab-FXDM demaps one 200G FlexE group, carried as two 100G instances over OTN, into up to eight client queues that the rate adapter drains against credits.
It is one flat ASAP7 block with 22 SRAM macros, clocked at 1062.5 MHz, with its half-rate and quarter-rate clocks divided on the block, and the line chip carries eight of them.

Release 1.4
-----------

Release 1.4 copies the group calendar that C names at every multiframe start, from tables that always hold one whole set of inputs, the latest or the one before it.
A write to ``CLIENT_NUM``, also of the value held, or an entry change of either calendar of either instance, next to a multiframe start, no longer puts off the switch that C names, and entry updates next to every multiframe start no longer stop the traffic (design review, finding R7-1).
The tables keep their entries by instance, and the instance order is applied where they are read, so an order change while the group is not aligned no longer lowers ``STATUS[13]`` (group calendar ready), and a realignment just after such a change no longer deletes the first multiframe (finding R6-2).
``STATUS[13]`` is set six to ten quarter-rate cycles after both calendars are valid and the numbers differ or the group is aligned, and cleared one quarter-rate cycle after that stops (interface description, section Registers).
Nothing else at the ports changes: latency, throughput, egress order and every other register stay as in release 1.3.

The release is a whole new layout of the current source by the main flow.
The tree stage trims the last core delay buffer to its aim (floorplan description, section Clock trees), and the routed repair aims the management branch of clk_scan by its earliest register, its reset synchronizers, 15 ps ahead of the core registers.
The outline, the pin edges and layers and the power grid are those of release 1.3, and the pins are placed afresh.
``signoff/fxdm.toml`` signs off this layout with the targets of release 1.2.
The layout of the release is build ``r14``, the clean build of commit ed0eadc that the whole sign-off judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (build ``r13``)
     - Release 1.4 (build ``r14``)
   * - Cells at synthesis
     - 123,078
     - 123,634
   * - Registers
     - 23,730
     - 24,049 (320 more for the calendar tables that the deinterleaver reads)
   * - Worst setup, SS
     - +72.7 ps
     - +84.9 ps
   * - Worst hold, FF, func / shift
     - +6.5 ps / +5.8 ps
     - +6.3 ps / +6.3 ps
   * - Power at the workload, TT
     - 87.6 mW
     - 88.1 mW on the same workload run
   * - Static IR drop, VDD / VSS
     - 0.99% / 0.92%
     - 0.99% / 0.88%
   * - Insertion delay, clk_core / clk_half / clk_qtr, SS
     - 338.7 / 359.5 / 379.5 ps
     - 337.4 / 345.8 / 379.4 ps
   * - Worst skew at a crossing, SS
     - 69.9 ps over every launching register
     - 61.4 ps over every launching register (11,305 pairs)
   * - Port registers from their mean arrival, shift, SS
     - 20.8 ps
     - 18.7 ps
   * - Clock slew at TT
     - 55.3 ps
     - 57.3 ps (limit 60 ps)
   * - Mutants caught, all modules / control
     - 30 of 30 / 17 of 20
     - 30 of 30 / 18 of 20

The power of both releases is an estimate for the macros' share, which rests on the abstract SRAM model.

Building the release
~~~~~~~~~~~~~~~~~~~~

In a clean checkout of commit ed0eadc or later, ``make final`` builds the release 1.4 layout in ``build/fxdm/final/`` (build ``r14`` was made at 8 threads), ``make handoff`` the views, ``make handoff-reports`` the tables Divider edges after every reset, Slack between clock domains and Slack of the SRAM macro paths, and ``make signoff`` the whole sign-off with the project's own checks after it (``make own-checks``).
Release 1.3 builds the same way in a clean checkout of commit 6445c38, and releases 1.2 and 1.1 in a clean checkout of commit ef02d82 (``eco/README.rst``).

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of build ``r14`` took 1 hour 49 minutes after the layout and printed ``SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
The one listed open item is the cell target, 123,634 cells at synthesis against 96,000 (``signoff/pending``), and the line lists no other item as failed or open.
Worst setup is +84.9 ps (functional mode, SS, into ``more_free`` of a client buffer bank), and worst hold at FF is +6.3 ps in both modes, on a scan path between two queue registers of the client buffer.
The equivalence check passed (6 of 6 items), the bench passed its twelve runs, coverage reached 99.3% of lines and 98.6% of branches, the mutant check caught 30 of 30 and 18 of 20 with survivors 97 and 107 (design review, section Mutants that survive), and the DRC check ran its deck on 141 of the 703 windows, with no marker beyond a stock block's rules.

The project's own checks on build ``r14`` passed: the clock report (every limit met), the macro path report (every macro path meets setup and hold at the constrained derate, as estimated on the typical-only views, the least +9.1 ps of input hold at FF), the slack report between domains, the four-state reset check and the divider edge check on the RTL and the final netlist, and the scan shift check through all 16 chains with 24,033 flops.
The view check of ``make handoff`` passed, with the views within 8.1 ps of flat timing at SS and 4.1 ps at FF against 10 ps.
``make signoff`` in the clean checkout rebuilt the same final DEF and netlist, byte for byte, as the build that the own checks read.

Release 1.4 is **not signed off**, because the cell target is missed.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Cells at synthesis
     - 123,634 against the release target of 96,000, in ``signoff/pending``
     - As in release 1.1, per register (section Open items of release 1.1), and the HIGH_WATER registers and the calendar tables add the rest.
   * - Client withheld on a five-slot bank pattern (design review, case R3-1)
     - As in release 1.0
     - The client buffer's scheduler is unchanged.
   * - Table input changes more often than every five quarter-rate cycles
     - Not reached by any source, and not tested
     - The tables are copied only after five quarter-rate cycles without a change, so a long run of such changes would hold the old tables and keep ``STATUS[13]`` low (design review, section Release 1.4 findings).
   * - Macro path slack
     - Estimates, at least +9.1 ps (input hold at FF), on the macro path report of build ``r14``
     - The SRAM views are characterized at tt_1.0_25.0 (process 1, 0.7 V, 25 C) only and are read unchanged at SS and FF.
   * - DRC sampling and dynamic IR drop
     - The whole run checked 141 of the 703 windows
     - The sign-off's DRC check runs its deck on a sample of windows, and only the static drop is checked.

Release 1.3
-----------

Release 1.3 switches the group calendar at a multiframe start only to a calendar that has been rebuilt whole from one set of inputs.
A write to ``CLIENT_NUM``, a calendar update from the overhead or a change of instance order near a multiframe start no longer splits that multiframe between the old and the new client numbers, and a change that lands while the tables are rebuilt for a multiframe start takes effect one multiframe later (design review, finding R6-1), which release 1.4 replaces (finding R7-1).
While the group is aligned, the group calendar keeps the instance order of the last realignment and stays ready with equal instance numbers, so new instance numbers from the far end no longer misroute or delete whole multiframes (design review, finding R5-5).
``STATUS[13]`` (group calendar ready) therefore stays set while the group is aligned and both calendars are valid, whatever instance numbers arrive (interface description, sections Registers and Where requests meet).
Nothing else at the ports changes: latency, throughput, egress order and every other register stay as in release 1.2.

The release is a whole new layout of the current source, made by the main flow from synthesis to GDS, and no longer an engineering change.
The HIGH_WATER registers and the plain synchronizer of the core reset into the register port are part of the RTL, model and tests.
The locked top-level testbench keeps its release 1.1 state, and ``tests/bench/fxdm_tb.patch`` turns it into the current bench, which ``make bench-source`` applies in a copy under ``build/fxdm/bench/source/``.
The main flow places the 36 clusters of spare cells after the tree stage's repair (floorplan description, section Spare cells), the routed repair times the wires as the sign-off extracts them and keeps 6 ps of hold in hand, and the hand-off SPEF comes from the same extractor.
The tree stage aims at 70 ps of slew and takes the core tree no later than 355 ps by its estimate (floorplan description, section Clock trees).
The outline, the pin edges and layers and the power grid are those of release 1.2, and the pins are placed afresh (chip integration guide, section Changes in release 1.3).
``signoff/fxdm.toml`` signs off this layout with the targets of release 1.2: at most 100.8 mW, at least +5 ps of hold and at most 96,000 cells at synthesis.
The layout of the release is build ``r13``, the clean build of commit 6445c38 that the whole sign-off judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (build ``eco1f``)
     - Release 1.3 (build ``r13``)
   * - Cells at synthesis
     - 121,859
     - 123,078
   * - Registers
     - 23,719
     - 23,730 (11 more for the calendar switch)
   * - Spare cells
     - 36 clusters: 216 inverters, 72 buffers, 108 NAND2, 72 NOR2, 72 each of AOI21, AOI22, OAI21, OAI22 and AO22, 144 scan flip-flops, 36 tie-high and 36 tie-low cells
     - The same 36 clusters, placed by the main flow, with the flops on 38 leaves of the core tree
   * - Worst setup, SS
     - +20.2 ps
     - +72.7 ps
   * - Worst hold, FF, func / shift
     - +6.9 ps / +6.0 ps
     - +6.5 ps / +5.8 ps
   * - Power at the workload, TT
     - 87.9 mW
     - 87.6 mW on the same workload run
   * - Static IR drop, VDD / VSS
     - 1.06% / 0.93%
     - 0.99% / 0.92%
   * - Insertion delay, clk_core / clk_half / clk_qtr, SS
     - 340.6 / 367.8 / 386.2 ps
     - 338.7 / 359.5 / 379.5 ps
   * - Worst skew at a crossing, SS
     - 72.0 ps, measured on one path per endpoint
     - 69.9 ps over every launching register, and 64.0 ps on one path per endpoint
   * - Port registers from their mean arrival, shift, SS
     - 20.4 ps
     - 20.8 ps
   * - Mutants caught, all modules / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 17 of 20

The power of both releases is an estimate for the macros' share, which rests on the abstract SRAM model.
The clock figures of build ``r13`` come from its clock report, which now pairs every launching register with each crossing endpoint and gate enable, and also gives the worst path of each endpoint alone, as earlier releases measured it.

Building the release
~~~~~~~~~~~~~~~~~~~~

In a clean checkout of commit 6445c38 or later, ``make final`` builds the release 1.3 layout in ``build/fxdm/final/`` (build ``r13`` was made at 8 threads), ``make handoff`` the views, ``make handoff-reports`` the tables Divider edges after every reset, Slack between clock domains and Slack of the SRAM macro paths, and ``make signoff`` the whole sign-off with the project's own checks after it (``make own-checks``).
Releases 1.2 and 1.1 build in a clean checkout of commit ef02d82, where ``make eco1`` builds the release 1.1 layout and then the release 1.2 change on it, and ``make final`` the release 1.1 layout alone (``eco/README.rst``).

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of build ``r13`` took 2 hours 22 minutes and printed ``SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
The one listed open item is the cell target, 123,078 cells at synthesis against 96,000 (``signoff/pending``), and the line lists no other item as failed or open.
Worst setup is +72.7 ps (functional mode, SS, into a free-count register of the client buffer), and worst hold at FF is +6.5 ps in the functional mode, into a write data pin of a client buffer macro and so an estimate on the typical-only macro view, and +5.8 ps in shift mode, from the write crossbar's data into the client buffer's block registers.
The equivalence check passed (6 of 6 items), coverage reached 99.3% of lines and 98.6% of branches, and the DRC check ran its deck on 141 of the 703 windows, with no marker beyond a stock block's rules.

The project's own checks on build ``r13`` passed: the clock report (every limit met, clk_core 338.7 ps, clk_half 359.5 ps and clk_qtr 379.5 ps at SS, worst crossing pair 69.9 ps and worst gate-enable pair 21.5 ps), the macro path report (every macro path meets setup and hold at the constrained derate, as estimated on the typical-only views), the slack report between domains, the four-state reset check and the divider edge check on the RTL and the final netlist.
The scan shift check through all 16 chains, with the spare flops kept out, passed with 23,714 flops shifted.
The view check of ``make handoff`` passed, with the views within 6.4 ps of flat timing at SS and 3.5 ps at FF against 10 ps.

Release 1.3 is **not signed off**, because the cell target is missed.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Cells at synthesis
     - 123,078 against the release target of 96,000, in ``signoff/pending``
     - As in release 1.1, per register (section Open items of release 1.1), and the HIGH_WATER registers and the calendar switch add the rest.
   * - Client withheld on a five-slot bank pattern (design review, case R3-1)
     - As in release 1.0
     - The client buffer's scheduler is unchanged.
   * - Order change just before a realignment (design review, finding R6-2, mended in release 1.4)
     - The first multiframe after the realignment is deleted
     - The instance order changes while the group is not aligned, and the group realigns while the tables are rebuilt for that change, so the first multiframe start copies a calendar that is not ready. Keeping the old table instead would misroute that multiframe. The case ``d just before realignment`` of ``tests/unit/run_calendar.sh`` stays in as a listed miss.
   * - Macro path slack
     - Estimates, at least +6.5 ps (input hold at FF), on the macro path report of build ``r13``
     - The SRAM views are characterized at tt_1.0_25.0 (process 1, 0.7 V, 25 C) only and are read unchanged at SS and FF.
   * - DRC sampling and dynamic IR drop
     - The whole run checked 141 of the 703 windows
     - The sign-off's DRC check runs its deck on a sample of windows, and only the static drop is checked.

Release 1.2
-----------

Release 1.2 adds the HIGH_WATER registers, which give software the largest number of blocks that each client has held in the client buffer since the last clear or core reset (interface description, section High-water marks).
It also takes the core reset into the register port's handshake through a plain synchronizer on clk_mgmt, so that a core reset near a clk_mgmt edge cannot split the handshake registers (design review, finding R5-1).
Nothing else at the ports changes: latency, throughput, egress order and every other register stay as in release 1.1.

The release is an engineering change on the routed database of release 1.1, build ``rel13``.
The release 1.1 RTL, testbench, constraints and flow stay as they are, and make still builds the release 1.1 database.
``eco/high_water.patch`` changes the RTL, model, unit tests, testbench and design description, and make applies it to a copy under ``build/fxdm/eco1/source``.
The stages ``flow/eco1_*.tcl`` synthesize that copy, take the logic that differs from the release 1.1 netlist, place it in free sites with no release 1.1 cell moved, hang the new registers on twin gates of their clock leaves, stitch them into scan chain 5, place 36 clusters of spare cells, route the touched nets and repair timing as the sign-off times it.
The release 1.1 finish script then fills the rows and writes the views.
The patch script takes a net from the database wherever the solver proves it equal, or complementary, to a net of the new netlist, so that logic which the new synthesis only restructured is not built again.
The layout of the release is build ``eco1f``, made by ``make eco1-final`` at commit 4d5ebba.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (build ``rel13``)
     - Release 1.2 (build ``eco1f``)
   * - Cells added by the change
     - 
     - 1,870 by the sign-off's count; the flow counts 1,906: 728 of the patch (74 flip-flops and 7 inverters of complements taken from the database), 1,044 spare cells, 4 twin clock gates and 130 repair cells
   * - Cells removed and moved
     - 
     - 367 removed (the old next-state logic of the changed registers), 0 moved, 0 resized
   * - Nets rerouted
     - 
     - 2,673 of 141,670 routed nets (1.9%), against the target of 2,833
   * - Spare cells
     - none
     - 36 clusters: 216 inverters, 72 buffers, 108 NAND2, 72 NOR2, 72 each of AOI21, AOI22, OAI21, OAI22 and AO22, 144 scan flip-flops, 36 tie-high and 36 tie-low cells
   * - Registers
     - 23,645
     - 23,719 (72 marks and 2 synchronizer stages)
   * - Worst setup, SS
     - +56.8 ps
     - +20.2 ps
   * - Worst hold, FF, func / shift
     - +4.8 ps / +1.8 ps
     - +6.9 ps / +6.0 ps
   * - Power at the workload, TT
     - 98.8 mW
     - 87.9 mW (an estimate on the abstract SRAM model for the macros' share; the release 1.2 workload run is shorter, so the two figures do not compare directly)
   * - Static IR drop, VDD / VSS
     - 1.20% / 1.05%
     - 1.06% / 0.93%
   * - Insertion delay, clk_core / clk_half / clk_qtr, SS
     - 338.2 / 367.9 / 386.6 ps
     - 340.6 / 367.8 / 386.2 ps
   * - Worst skew at a crossing, SS, measured on one path per endpoint
     - 72.6 ps
     - 72.0 ps
   * - Port registers from their mean arrival, shift, SS
     - 20.5 ps
     - 20.4 ps
   * - Mutants caught, all modules / control
     - 26 of 30 / 16 of 20
     - 30 of 30 / 18 of 20

Hold in release 1.2
~~~~~~~~~~~~~~~~~~~

The routed repair of release 1.1 read +5.0 ps of hold in shift mode at FF where its whole sign-off read +1.8 ps.
The difference is the parasitics: the router's own extraction reads up to 16% more capacitance on short nets than the open extractor that the sign-off runs (run record ``runs/25_hold_correlation.rst``).
The repair of release 1.2 times its scenes with the sign-off's extraction and repairs hold to 6 ps, and the release 1.2 hand-off SPEF is written by the same extractor.
The release 1.1 flow keeps its own extraction, so that its database does not change.

Building the releases
~~~~~~~~~~~~~~~~~~~~~

In a clean checkout of any commit from 4d5ebba to ef02d82, ``make final`` builds the release 1.1 layout and ``make eco1-final`` the release 1.2 layout in ``build/fxdm/eco1/final/``.
Commits 8a0501e to d450c8e build the earlier layout of the change, build ``eco1``, with the same command.
``make eco1-handoff`` writes and checks the release 1.2 views, and ``make eco1-handoff-reports`` its divider edge and domain slack tables.
At those commits ``make signoff`` builds both layouts and runs both configurations, each followed by the project's own checks on its layout.
Release 1.1 is also built by a clean checkout of commit 8770750, and release 1.0 as the section Release 1.0 says.

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of build ``eco1f`` (``signoff run signoff/fxdm_eco1.toml -j 8 --record``, in the project's checkout beside the locked limits, so the lock was compared) took 2 hours 17 minutes and printed ``SIGNOFF FAIL fxdm_eco1 (not signed off): 27 passed; failed: goals; open: equiv; not applicable: antenna, rebuilt, levels, faults, record`` (run record ``runs/32_signoff_eco1f.rst``, figures in ``runs/signoff.csv``).
Every goal passed, the nets rerouted with 2,673 against 2,833, and the goals check failed only because ``signoff/pending`` still listed the nets rerouted as open; that row is removed.
The frozen check passed: no release 1.1 cell moved or changed size, and the ports, pins, pin order and outline are those of release 1.1.
Slack passed in both modes at SS, TT and FF, with +20.2 ps of setup and +6.0 ps of hold at worst, and the electrical, clocks, drc, lvs, power, ir, gatesim, rtl, crossings, coverage and mutants checks passed.
One item stays open, listed in ``signoff/pending``: one register that the equivalence check leaves undecided (``u_cbuf.g_bank[5].u_bank.more_free``), which the change does not touch.
An own proof of that register's next state, cone by cone, decides it equal in all eight banks (``make eco1-cone-proof``, run record ``runs/28_cone_proof.rst``).
The project's own checks on build ``eco1f`` passed: the clock report, the slack report between domains, the reset check, the divider edge check and the scan shift check through all 16 chains with the spare flops kept out, and ``make eco1-handoff`` passed its view check with 7.0 ps (SS) and 3.5 ps (FF) against 10 ps.

``make eco1`` in a clean clone of commit 4d5ebba rebuilt the release 1.1 layout and build ``eco1f`` with the same final DEF and netlist, byte for byte.
``make signoff`` from a clean checkout was last run on commit 6eb73a4, which builds the earlier layout ``eco1`` (run record ``runs/30_make_signoff_clean.rst``), and has not been run on build ``eco1f``.

The release bars on build ``eco1f`` (``signoff run signoff/fxdm_eco1.toml --release -j 8``, 2 hours 20 minutes) printed ``SIGNOFF FAIL fxdm_eco1 (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults`` (run record ``runs/33_release_eco1f.rst``).
They fail on the equivalence point alone, because they count every item of ``signoff/pending`` as failed; every goal and the record comparison passed.
Release 1.2 is **not signed off**.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Equivalence of ``u_cbuf.g_bank[5].u_bank.more_free``
     - Undecided, in ``signoff/pending`` as a fault of the checker
     - The change does not touch the register's logic, but the synthesis of the patched copy rebuilt its cone (a count of free bits compared with a summed reserve), and the proof between the two structures does not end at the checker's budget, also with sign-off 1.6d. Standing in: ``make eco1-cone-proof`` proves the register's next state in all eight banks equal between the final netlist and the new synthesis, cone by cone and with no conflict budget (run record ``runs/28_cone_proof.rst``); the patch's simulation of the whole database and the sign-off's comparison with the RTL by random cycles also cover it.
   * - Client withheld on a five-slot bank pattern (design review, case R3-1)
     - As in release 1.0
     - The client buffer's scheduler is unchanged.
   * - Instance numbers whose order changes while aligned (design review, finding R5-5)
     - Whole multiframes misrouted, or deleted with equal numbers, in releases 1.0 to 1.2
     - The group calendar follows the instance numbers as they arrive, while the lanes keep the swap set at realignment. A fix of about 8 cells in the calendar tables passes in RTL simulation and is not in this release. The case ``swap_short`` stays in as a listed miss (``make eco1-misses``).
   * - DRC sampling and dynamic IR drop
     - The whole run checked 141 of the 703 windows
     - The sign-off's DRC check runs its deck on a sample of windows, and only the static drop is checked.

Release 1.1
-----------

Release 1.1 takes power and area out of the block without changing what is seen at its ports or in its registers.
Register groups that load under a condition are clocked through clock gates instead of recirculation multiplexers, each SRAM macro's clock is gated with its chip enable, and the outline is derived again at 52% for the smaller synthesis (specification, sections Clock gating and Size; floorplan description, sections Outline and Clock trees).
The flow now times every stage by the tables and derates alone, as sign-off does, so it no longer repairs paths that meet.

The layout of the release is build ``rel13``, which ``make signoff`` built and judged in a clean checkout of commit 8770750, beside the locked limits.
Its flow is that of commit 5350e45, and its final DEF, netlist and SPEF are byte for byte those of build ``r14``, from which the hand-off views were written.
Later commits change only documents, run records and pictures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (build ``final3``, commit 2a578d0)
     - Release 1.1 (build ``rel13``, commit 8770750)
   * - Power at the workload, TT
     - 160.1 mW
     - 98.8 mW (estimate on the abstract SRAM model for the macros' share)
   * - Cells at synthesis
     - 130,172
     - 120,489
   * - Clock gates, at synthesis and in the layout
     - none
     - 702 and 1,567
   * - Die
     - 371.52 um by 187.92 um (69,816 um2)
     - 365.04 um by 183.60 um (67,021 um2)
   * - Worst setup and hold after routing
     - +120.7 ps and +9.1 ps
     - +56.8 ps and +1.8 ps
   * - Insertion delay, clk_core / clk_half / clk_qtr, SS
     - 339.0 / 349.5 / 376.3 ps
     - 338.2 / 367.9 / 386.6 ps
   * - Worst skew at a crossing, SS, measured on one path per endpoint
     - 66.5 ps
     - 72.6 ps at registers, 54.5 ps at gate enables
   * - Static IR drop, VDD / VSS
     - 1.70% / 1.53%
     - 1.20% / 1.05%
   * - Mutants caught, all modules / control
     - 100% / 90%
     - 86.7% / 80%

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

``make final`` in a clean checkout of any commit from 5350e45 to ef02d82 builds the release layout (byte for byte at 8 threads) in ``build/fxdm/final/``, ``make handoff`` the views, and ``make signoff`` the whole sign-off with the project's own checks after it.
The hand-off constraints need the writer of commit f3903f4 or later, which every later commit has.

Verification and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of build ``rel13`` (``make signoff`` in a clean checkout of commit 8770750, beside the locked limits, 3 hours 6 minutes at 8 threads and 3 jobs) printed ``SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the lock compared (run record ``runs/24_signoff_rel13.rst``, figures in ``runs/signoff.csv``).
The one open item is the cell target, listed in ``signoff/pending``.
Worst setup is +56.8 ps (functional mode, SS) and worst hold +1.8 ps (shift mode, FF), and the electrical, clocks, drc, lvs, power and ir checks passed.
The project's own checks after it passed: the clock report (every limit met; clk_core 338.2 ps, clk_half 367.9 ps, clk_qtr 386.6 ps at SS; worst crossing 72.6 ps and worst gate-enable crossing 54.5 ps, each measured on one path per endpoint), the slack report between domains, the reset check, the divider edge check and the scan shift check through all 16 chains.
``make handoff`` on build ``r14`` passed its view check with 7.0 ps (SS) and 3.5 ps (FF) against 10 ps.

The first whole run, of build ``rel12`` at commit e86a382, failed the electrical check (244 pins of the scan enable tree over the 320 ps slew limit) and the slack check (hold in shift mode at FF, -2.0 ps at 12 endpoints), because the routed repair ran no electrical repair and kept no hold margin (``runs/23_signoff_rel12.rst``).
Commit 5350e45 makes the routed repair repair slew with the scan enable live and keep 5 ps of hold in hand.

Release 1.1 is **not signed off**, because the cell target is missed.
The release bars were applied to the same layout: in a clean checkout of commit 7bd6ea5, which holds that run's record, beside the locked limits, ``signoff run signoff/fxdm.toml -j 8 --release -D flow=`` with the folder of build ``rel13`` printed ``PASS  record  19 of 19 items passed`` and ``SIGNOFF FAIL fxdm (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults``, in 1 hour 53 minutes.
The release bars let no item stay open, so the listed cell target fails them; every other check passed.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Cells at synthesis
     - 120,489 against the release target of 96,000, in ``signoff/pending``
     - Per register: the kit's flip-flop has only an inverted output and no enable, and the 3- and 5-bit queue and chunk-list entries keep their multiplexers behind shared gates. A gate per entry gave 103,509 cells, but its 2,048 queue gates cost about the clock power of the flip-flops that they stop and added a gate level to the clock tree. Synthesis stores no register's complement in a design with several clocks, and the sign-off's comparison with the RTL fails complement registers without reset.
   * - Client withheld on a five-slot bank pattern (design review, case R3-1)
     - As in release 1.0
     - The client buffer's scheduler is unchanged in this release.
   * - Surviving mutants (design review, section Mutants that survive)
     - 6, 7, 20, 28, 90, 96, 97 and 107 of the whole run survive the locked testbench
     - 97 and 107 cannot change an output; unit tests catch the other six, and the testbench is locked at its release 1.0 state
   * - DRC sampling and dynamic IR drop
     - The whole run and a second draw (``--seed 2``) found no marker beyond a stock block's, in at most 282 of the 703 windows
     - The sign-off's DRC check runs its deck on a sample of windows, and only the static drop is checked.

Release 1.0
-----------

Release 1.0 is the block as it was first handed to chip integration.
The layout of the release is build ``final3``, which ``make final`` built in a clean checkout of commit 2a578d0.
That commit registers eg_credit at the port and is the last change to its RTL, constraints and flow.

You build release 1.0 again from a clean checkout of commit b6bf4c6, whose RTL, constraints and flow are those of 2a578d0: ``make final`` builds its layout and ``make signoff`` its whole sign-off.
Its limits file lacks the die-area goal that the locked limits gained for release 1.1, so beside the lock of release 1.1 its lock check would find that goal missing (this was not tried), while the other checks judge the release 1.0 layout alone.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - The RTL, frozen at commit 2a578d0 (specification, section RTL freeze)
   * - ``tb/``, ``model/``, ``sim/``
     - The self-checking top-level testbench, the Python reference model, and the cell and SRAM models for simulation
   * - ``tests/``
     - Unit testbenches, the reset, divider edge and scan shift checks on netlists, and the tests of the project's own checks
   * - ``constraints/``
     - Constraints of the functional and shift modes
   * - ``flow/``, ``scripts/``, ``tools/``
     - Floorplan, power grid, scan, placement, clock tree, routing and ECO scripts, the project's own checks and reports, and the synthesis script and settings of each tool
   * - ``signoff/``
     - Configuration, limits and open items of the sign-off command
   * - ``doc/``
     - The specification, the interface description, the floorplan description, the design review, the hand-off views description, the chip integration guide and these notes
   * - ``runs/``
     - The run table and the record of each run that decided something

Hand-off views
~~~~~~~~~~~~~~

You receive a GDS, an abstract, timing views at SS and FF for the functional mode, two flat netlists, the parasitics, constraints for each mode and corner, and the list of scan chains.
The hand-off views description gives each file, the modes and corners that it covers and how the constraints are written, and the chip integration guide gives the outline, pins, grid, clocks and resets that you build the chip around.

You build the views from a clean checkout with three targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make final``
     - Clock trees, routing, routed repair, fill, GDS and the views in ``build/fxdm/final/``
   * - ``make handoff``
     - The views and the hand-off constraints in ``build/fxdm/handoff/``, checked against the layout, with the check's report in ``build/fxdm/handoff_check/``
   * - ``make handoff-reports``
     - The tables Divider edges after every reset and Slack between clock domains in ``runs/``, from the final layout

``make handoff`` runs ``make final`` first where the layout is not built yet (hand-off views description, section Building the hand-off).

Verification
~~~~~~~~~~~~

The checks below were run on build ``final3`` or on the RTL of commit 2a578d0.
The whole sign-off of build ``final3`` is reported in the next section.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Source
   * - Top-level testbench, twelve runs, and the client buffer's unit testbench with its 15 cases
     - Every run and case passes
     - RTL of commit 2a578d0, with the testbench of that commit and of commit 3707581 (their commit messages), and the run record Egress credit paths in the new outline
   * - Flow's timing after routed repair
     - Setup +29.4 ps and hold +20.6 ps at SS, hold +3.5 ps at FF, shift-mode hold +0.6 ps at FF, and +38.7 ps at the shift-mode removal check of rst_core_n into the clk_mgmt-side reset synchronizer
     - Build ``final3``
   * - Clock report, both modes at SS and FF
     - Every limit met: clk_core insertion 339.0 ps at SS against 350 ps, skew at most 37.8 ps within a clock and 66.5 ps at crossings on one path per endpoint, port registers within 20.7 ps of the mean
     - Build ``final3``, chip integration guide, section Clocks
   * - Slack between clock domains
     - Every path group meets setup and hold at SS and FF, the tightest being hold from clk_half to clk_core at FF with 31.3 ps
     - Build ``final3``, table Slack between clock domains
   * - Divider edge check after six reset cases
     - No missed edge on the RTL or the final netlist
     - Build ``final3``, table Divider edges after every reset
   * - View check of ``make handoff``
     - Abstract, netlists, views and constraints agree with the layout, and 90 figures at each corner lie within 7.1 ps (SS) and 3.6 ps (FF) of flat timing, against 10 ps
     - Build ``final3``

Sign-off
~~~~~~~~

Release 1.0 is **signed off**.
``make signoff`` on build ``final3`` printed ``SIGNOFF PASS fxdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, with worst setup +120.7 ps and worst hold +9.1 ps over both modes at SS, TT and FF, a static drop of 1.70% on VDD and 1.53% on VSS, no DRC marker beyond a stock block's in 145 of 722 windows (and none with ``--seed 2``), and 160.1 mW at the workload.
The project's own checks that it runs afterwards passed, and its figures are in ``runs/signoff.csv`` (run record ``runs/17_signoff_release.rst``).
The release bars were applied later: ``make final`` at 8 threads in a clean checkout of commit b6bf4c6, followed by ``signoff run signoff/fxdm.toml -j 3 --release -D flow=build/fxdm``, printed ``PASS  record  19 of 19 items passed`` and ``SIGNOFF PASS fxdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
In a clean checkout of b6bf4c6 beside the locked limits, ``make signoff`` printed ``SIGNOFF PASS fxdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with the lock compared, in 2 hours 15 minutes from an empty ``build/`` at 8 threads and 3 jobs, and its own checks passed with ``runs/signoff.csv`` unchanged.
Its control mutants came out at 90% (at least 70), 18 of 20 caught, with survivors 92 and 101, since the test that kills mutant 106 came after the run of build ``final3``.
``signoff/pending`` is empty.

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Client withheld on a five-slot bank pattern (design review, case R3-1)
     - With one client on 35 slots and a second on slots 0, 8, 16, 24 and 32, the second, once withheld to 256 blocks and given credit, cannot drain while the first runs at its full rate, and loses the blocks that arrive beyond its 256. The first loses none.
     - At the full rate the banks have only a quarter of their reads to spare, and at equal window positions a window of five or more positions is read first, so the client whose credit kept pace keeps its reads (specification, section Client buffer).
   * - Surviving mutants (design review, section Mutants that survive)
     - Mutants 92 and 101 survive the testbench
     - Mutant 92 only adds macro writes that no output can see. Mutant 101 is the design with its rotating order one half-rate cycle later, a phase that the interface leaves free.
   * - DRC sampling
     - The sign-off's DRC deck checks 130 of the die's 648 windows
     - The sign-off's DRC check runs its deck on a sample of windows that its seed draws, so the other 518 windows are not checked
   * - Dynamic IR drop
     - Not analysed
     - Only the static drop is checked, with ideal supplies on the M9 pins
   * - Lock check
     - Not applicable outside the project's own checkout
     - The check compares the limits with a locked copy that is kept outside the repository, so in another checkout it has nothing to compare with
