Whole sign-off of release 1.2, build eco1f
==========================================

Build ``eco1f`` is the release 1.2 change with the patch that takes logic from the database by function (run record ``31_functional_patch.rst``), made by ``make eco1-final`` at commit 4d5ebba with 6 threads.
Its whole sign-off ran in the project's checkout beside the locked limits, so the lock was compared, at commit 62e8575, whose frozen except list is that of the new patch: ``signoff run signoff/fxdm_eco1.toml -j 8 --record -D flow=build/fxdm``.
It took 2 hours 17 minutes, with a CI run of the same commit on the machine for 31 minutes of it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1200 s
           note: placement: frozen.except allows 367 changes
   OPEN  equiv        5 of 6 items passed, 1217 s
           error registers: 1 of 23741 registers' next states are undecided: u_cbuf.g_bank[5].u_bank.more_free
   PASS  slack        48 of 48 items passed, 4192 s
   PASS  routing      5 of 5 items passed, 8147 s
   FAIL  goals        9 of 10 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row fxdm_eco1:goals:nets_rerouted: remove the row
   SIGNOFF FAIL fxdm_eco1 (not signed off): 27 passed; failed: goals; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Every goal passed, among them ``nets_rerouted pass 2673 (at most 2833)``.
The goals check failed only on the row of ``signoff/pending`` that still listed the nets rerouted as open, which the sign-off asks to remove once nothing fails under it; the row is removed.
The equivalence check leaves the same register undecided as on build ``eco1``, and its row stays.
Every other check passed: design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions.
The run wrote its 17 figures to ``runs/signoff.csv`` under ``fxdm_eco1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build ``eco1``
     - Build ``eco1f``
   * - Cells added, removed, resized, moved (the sign-off's count)
     - 2,045, 458, 0, 0
     - 1,870, 367, 0, 0
   * - Nets rerouted (goal at most 2,833)
     - 3,276
     - 2,673
   * - Worst setup, func, SS
     - +12.4 ps
     - +20.2 ps, inside the client count adder (``client_blocks[1][0]`` to ``client_blocks[1][8]``)
   * - Worst hold, func FF / shift FF
     - +6.9 ps / +6.0 ps
     - +6.9 ps / +6.0 ps (shift: ``u_xbar.x_data[81]`` to ``u_cbuf.g_bank[1].u_bank.block_data[13]``)
   * - Power at the workload, TT
     - 87.9 mW
     - 87.9 mW (macros 55.3 mW, clock 9.9 mW)
   * - Static IR drop, VDD / VSS
     - 1.06% / 0.93%
     - 1.06% / 0.93%
   * - Coverage, lines / branches
     - 99.3% / 98.5%
     - 99.3% / 98.5%
   * - Mutants caught, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - DRC
     - 0 beyond stock in 141 of 703 windows
     - 0 beyond stock in 141 of 703 windows

Own checks
----------

``make eco1-checks eco1-handoff eco1-handoff-reports`` on the same build, at 4 threads, passed: the clock report met every limit (farthest port register 20.4 ps from the mean in shift mode at SS, worst crossing skew 72.0 ps at SS), every path group between domains met setup and hold at both corners, the reset and divider edge checks passed, the scan shift check passed through all 16 chains (23,703 flops, the 144 spare flops kept out), the cone proof proved ``more_free`` equal in all 8 banks (bank 5 in 141 s), and the hand-off views agreed with flat timing within 7.0 ps at SS and 3.5 ps at FF.
The tables ``runs/handoff_divider_edges.rst`` and ``runs/handoff_domain_slack.rst`` were written again from this build.

Rebuild from a clean checkout
-----------------------------

``make eco1`` in a clean clone of commit 4d5ebba, from an empty ``build/``, took 29 minutes.
The release 1.1 final DEF, netlist and SPEF came out byte for byte those of build ``rel13``.
The release 1.2 synthesis, patch, repaired DEF, final DEF and final netlist came out byte for byte those of build ``eco1f``; the SPEF differs only in its date line, and the GDS has the same size with 1,044 bytes in its date fields.
The sign-off was not run in that clone.
