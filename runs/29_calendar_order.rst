Calendar order when instance numbers change while aligned
==========================================================

Simulation of the release 1.2 RTL (the patched copy of ``make eco1-source``) in the top-level bench, seed 6, clk_core period 0.941 ns, to analyse the probe case that became finding R5-5 of the design review.

Settle time of the swap run
---------------------------

The swap run waits 3,000 core cycles after alignment before port 0 carries the lower instance number (0x10) for 16 frames.
Shorter waits move that window across a multiframe start:

.. list-table::
   :header-rows: 1

   * - Settle (core cycles)
     - Frames with 0x10 on port 0
     - Multiframe start crossed
     - Release 1.2
     - With the proposed fix
   * - 3,000 (the bench)
     - 235 to 250
     - none
     - pass
     - pass
   * - 2,000
     - 224 to 239
     - 224, its first frame
     - pass
     - not run
   * - 1,900
     - 222 to 237
     - 224
     - fail, 9,663 errors
     - pass
   * - 1,500
     - 218 to 233
     - 224
     - fail, 8,160 errors
     - not run
   * - 1,000
     - 212 to 227
     - 224
     - fail, 5,907 errors
     - pass

The first error is always the one the probe reported, ``lane 0 sends round 1792 slot 0 as client 1, expected client 3``.
At 2,000 the window starts in frame 0 of the multiframe, after the calendar copy of that multiframe start, so the next copy sees the numbers restored.

Case swap_short
---------------

``swap_short`` (``eco/miss_swap_short.patch``) opens one window across the multiframe start at frame 128 and one that ends with frame 159.
On release 1.2 it misroutes all 40 slots of rounds 1024 to 1279 and again from round 1280, the multiframes after each window, and ends ``BENCH FAIL`` with 23,270 errors in 14,545 core cycles.
With the proposed fix (two quarter-rate flip-flops in the calendar tables that hold realignment's order while aligned) it passes with 29,948 blocks checked, as do the 12 bench runs (3,199.4 M blocks/s, no loss) and the deinterleaver unit test with order changes while aligned, which fails on each of two mutants of the fix.

``make eco1-misses`` took 3 minutes 56 seconds and printed:

.. code-block:: text

   swap_short: listed miss, fails as listed (lane 0 sends round 1024 slot 0 as client 1, expected client 3)
   1 of 1 listed misses fail as listed

Given the bench built with the fix, ``tests/run_misses.sh`` printed ``swap_short: FAIL, the listed miss now passes`` and exited 1.

Not run: synthesis, timing or equivalence of the fix, gate-level or four-state simulation, a case with skew between the instances, and one with different calendar-in-use bits on the two instances.

Cost of the fix
---------------

``make eco1-synth`` on a copy with the fix applied (4 threads) gave 120,970 cells and 23,721 registers against 121,859 and 23,719 for release 1.2: ``u_caltab`` has 2 more registers and 2 fewer cells, and the rest moves with synthesis of the whole block (``u_cbuf`` 771 fewer).
``scripts/eco_patch.py`` with the release 1.2 netlist as old, the fixed netlist as new and the build ``eco1`` final netlist as database, allowing changes in ``u_caltab`` only, found 326 changed registers, built a patch of 4,154 cells added, 67 reused and 4,056 removed, and proved all 326 equal to the new netlist, in 2 minutes 9 seconds.
Every calendar register reads the order, so the script, which replaces whole cones, rebuilds the tables.
