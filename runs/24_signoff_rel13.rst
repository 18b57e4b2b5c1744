Whole sign-off of the release layout
====================================

``make signoff`` ran in a clean checkout of commit 8770750, beside the locked limits so that the lock was compared, at 8 threads and 3 jobs, from an empty ``build/`` (build ``rel13``).
Its flow is that of commit 5350e45, with the routed repair that mends the slew and hold misses of build ``rel12`` (``runs/23_signoff_rel12.rst``).
The final DEF, netlist and SPEF of ``rel13`` are byte for byte those of build ``r14``, so the partial runs and hand-off checks of ``r14`` apply to it unchanged.

The run took 3 hours 6 minutes, of which ``make final`` took about 5 minutes, the sign-off run 2 hours 57 minutes and the project's own checks 4 minutes.
The mutant check was the last to finish, after 10,643 s.
A DRC run with another draw of windows ran beside it for its first 45 minutes, and the coverage check took 2,977 s against 1,487 s in the run of ``rel12``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 432 s
   PASS  crossings    9 of 9 items passed, 473 s
   PASS  coverage     3 of 3 items passed, 2977 s
   PASS  bench        17 of 17 items passed, 3524 s
   PASS  power        4 of 4 items passed, 4753 s
   PASS  lvs          7 of 7 items passed, 4844 s
   PASS  electrical   13 of 13 items passed, 5255 s
   PASS  slack        48 of 48 items passed, 5267 s
   PASS  ir           2 of 2 items passed, 6141 s
   PASS  gatesim      24 of 24 items passed, 6543 s
   PASS  clocks       19 of 19 items passed, 9188 s
   PASS  drc          3 of 3 items passed, 9445 s
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
   PASS  routing      5 of 5 items passed, 10145 s
   PASS  mutants      3 of 3 items passed, 10643 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail synth_cells: 1.2049e+05 (at most 96000) [open: 120,489 cells at synthesis ...]
   SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines above are an excerpt; the other passing checks (design, structure, placement, grid, rtl, parasitics, corners, macros, exceptions, constrained, sdc) are in the same output.
The only failure is the cell target, which stands in ``signoff/pending`` with its three attempts (``runs/20_clock_gating_synthesis.rst``).
The run wrote its figures to ``runs/signoff.csv``, committed as 7bd6ea5.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel12``
     - ``rel13``
   * - Verdict
     - FAIL, slack and electrical
     - OPEN, goals (cells) only
   * - Worst setup, functional mode, SS
     - +56.8 ps
     - +56.8 ps
   * - Worst hold
     - -2.0 ps (shift mode, FF)
     - +1.8 ps (shift mode, FF), +4.8 ps (functional mode, FF)
   * - Slew over the limit
     - 244 pins
     - none
   * - Power at the workload, TT
     - 98.8 mW
     - 98.8 mW (macros 63.3 mW, flip-flops 12.7 mW, clock tree 9.9 mW)
   * - Static IR drop, VDD
     - 1.20%
     - 1.20%
   * - DRC beyond a stock block's
     - 0 in 141 of 703 windows
     - 0 in 141 of 703 windows
   * - Coverage, lines and branches
     - 99.2% / 98.3%
     - 99.2% / 98.3%
   * - Mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20, the same survivors (6, 7, 20, 28, 90, 96, 97, 107)

The project's own checks that ``make signoff`` runs after the command all passed on ``rel13``:

.. code-block:: text

   func ss    clk_core  insertion   338.2 ps  skew   52.6 ps  registers 19056  gates 1410
   func ss    clk_half  insertion   367.9 ps  skew   14.3 ps  registers 2137  gates 6
   func ss    clk_qtr   insertion   386.6 ps  skew   28.5 ps  registers 2395  gates 142
   func ss    crossings 2283, worst skew 72.6 ps (u_cbuf.lat_seen$_DFF_P_/CLK to u_regs.rdata_qtr[16]$_DFF_P_/CLK)
   func ss    gate enable crossings 104, worst skew 54.5 ps
   shift ss   clk_scan  port registers 23637, farthest 20.5 ps from the mean
   clock report: every limit met
   domain slack: every path group between domains meets setup and hold at both corners
   PASS reset check
   PASS edge check
   PASS scan shift check: 16 chains, 23631 flops, 13 s

DRC with another draw
---------------------

``signoff run signoff/fxdm.toml --only drc --seed 2`` on build ``r14``, whose layout is that of ``rel13``, ran the deck on another 141 of the 703 windows and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2558 s
           note: the deck ran on 141 of the die's 703 windows; --seed draws others
           note: 81945 markers lie in 14 rules that stock blocks break too, and are not judged

The two draws together cover at most 282 of the 703 windows; the rest of the die has not been checked for DRC.

Release bars
------------

With the figures of this run committed (7bd6ea5), ``signoff run signoff/fxdm.toml -j 8 --release -D flow=`` with the folder of build ``rel13`` ran in a clean checkout of that commit, beside the locked limits, and took 1 hour 53 minutes:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 3034 s
   PASS  mutants      3 of 3 items passed, 3202 s
   PASS  routing      5 of 5 items passed, 6179 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail synth_cells: 1.2049e+05 (at most 96000) [open: 120,489 cells at synthesis ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL fxdm (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars let no listed item stay open, so the cell target that ``signoff/pending`` lists fails them.
Every figure of the run lay within 2% of the record.
