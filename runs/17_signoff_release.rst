Whole sign-off of the release layout
====================================

The release layout was built by ``make final`` in a clean checkout of commit 2a578d0 (build ``final3``, 8 threads, about 16 minutes to GDS), and ``make signoff`` was run on it from a clean checkout of commit 840d56e, which changes no RTL, constraint or flow file, at 3 jobs.
After routed repair the flow's own timing read +29.4 ps of setup and +20.6 ps of hold at SS, +3.5 ps of hold at FF, and +0.6 ps of hold at FF in shift mode.

Checks
------

.. code-block:: text

   PASS  size         2 of 2     PASS  gatesim     24 of 24    PASS  placement    4 of 4
   PASS  design      14 of 14    PASS  electrical  13 of 13    PASS  grid         7 of 7
   PASS  structure    7 of 7     PASS  parasitics   3 of 3     PASS  exceptions   3 of 3
   PASS  equiv        6 of 6     PASS  slack       48 of 48    PASS  constrained 19 of 19
   PASS  lvs          7 of 7     PASS  corners     11 of 11    PASS  clocks      19 of 19
   PASS  crossings    9 of 9     PASS  drc          3 of 3     PASS  sdc         22 of 22
   PASS  bench       17 of 17    PASS  mutants      3 of 3     PASS  power        4 of 4
   PASS  coverage     3 of 3     PASS  rtl          7 of 7
   N/A   rebuilt, lock (no lock folder beside a checkout outside the project), frozen, antenna

The ir check then passed, with a static drop of 1.70% on VDD and 1.53% on VSS (ideal supplies on the 17 M9 pin shapes of each rail), and the macros, routing and goals checks passed too:

.. code-block:: text

   PASS  macros      11 of 11 items passed, 11379 s
   PASS  ir           2 of 2 items passed, 12123 s
   PASS  routing      5 of 5 items passed, 12699 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fxdm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The run took 3 h 32 min, and make signoff then ran the clock report, the slack report between domains and the reset, divider edge and scan shift checks on the final netlist, which all passed; make exited 0.
The power at the workload is 160.1 mW at TT, and the figures of the run are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (layout of 4eeb0b9)
     - This run (build ``final3``)
   * - Worst setup slack, all modes and corners
     - +60.6 ps
     - +120.7 ps (func, SS)
   * - Worst hold slack
     - +8.7 ps
     - +9.1 ps (func and shift, FF)
   * - DRC markers beyond a stock block's
     - 443 (M6.W.2), 130 of 648 windows
     - 0, 145 of 722 windows; 0 again with ``--seed 2`` (145 windows, 79,815 stock markers)
   * - Mutants, all modules and control
     - 28 of 30, 17 of 20
     - 30 of 30, 17 of 20 (survivors 92, 101 and 106)
   * - Testbench figures
     - 3,199.7 M blocks/s, 0 lost, latency 14, spread 0
     - the same

The slack figures are the worst paths of the sign-off's reports in ``timing/``, six scenes of two modes and three corners.
Control mutant 106, a clear of client 6's arrival count in every odd cycle, survived this run's testbench, and commit 3707581 adds the check that kills it.

Thin margins
------------

* Hold at FF, +9.1 ps, is set by the path between the two stages of the management-side core reset synchronizer (u_core_mgmt_sync, first to second stage), a short flop-to-flop path on the small clk_mgmt tree; the next are +10.4 ps from the write crossbar into the narrowing register of bank 7 and +10.9 ps between two egress slot selects.
* The removal check of rst_core_n into the management-side synchronizer in shift mode has 38.7 ps in the flow's timing, now that the functional recovery check from the same pin is bounded by a quarter-rate period (run 14).
* The static drop is 1.70% on VDD and 1.53% on VSS with M7 pairs every 21.6 um, against 0.90% with pairs every 10.8 um (run 15), so the block uses 57% of the 3% limit.

The project's own checks on this layout, run beside the sign-off: the clock report meets every limit (clk_core 339.0 ps at SS, crossings 66.5 ps), ``make handoff`` passes its view check (largest difference 7.1 ps at SS, 3.6 ps at FF), and the hand-off reports in ``runs/`` show no divider edge missed and every domain crossing met.
