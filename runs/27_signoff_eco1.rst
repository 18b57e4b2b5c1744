Whole sign-off of release 1.2
=============================

Build ``eco1`` is the release 1.2 change on the routed release 1.1 layout, made by ``make eco1-final`` with the flow of commit 8a0501e at 6 threads.
Its whole sign-off ran in the project's checkout beside the locked limits, so the lock was compared: ``signoff run signoff/fxdm_eco1.toml -j 10 --record -D flow=build/fxdm``, 1 hour 46 minutes, while CI shared the machine for 40 minutes of it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1031 s
           note: placement: frozen.except allows 458 changes
   PASS  mutants      3 of 3 items passed, 2847 s
           note: survivor 97 (control): ... u_align.u_deskew0.g_macro[1].stage_written_base stuck at 0 ...
           note: survivor 107 (control): ... '!empty_after' stuck at 1 ... u_cbuf.g_bank[7].u_bank.chunk_linked
   PASS  slack        48 of 48 items passed, 2929 s
   ERROR equiv        5 of 6 items passed, 761 s
           error registers: 1 of 23741 registers' next states are undecided: u_cbuf.g_bank[5].u_bank.more_free
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 3276 (at most 2833) [open: ...]
   SIGNOFF FAIL fxdm_eco1 (not signed off): 27 passed; failed: equiv; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: design, bench, coverage, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained and exceptions.
The record check wrote 17 figures to ``runs/signoff.csv`` under the name ``fxdm_eco1``, beside those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (build ``rel13``)
     - Release 1.2 (build ``eco1``)
   * - Worst setup, func, SS
     - +56.8 ps
     - +12.4 ps, inside the client count adder (``client_blocks[1][0]`` to ``client_blocks[1][8]``)
   * - Worst hold, func FF / shift FF
     - +4.8 ps / +1.8 ps
     - +6.9 ps / +6.0 ps
   * - Cells added, removed, resized, moved
     - 
     - 2,045, 458, 0, 0 (the sign-off's count; the flow counts 2,081 with the cells that the patch both adds and the repair replaces)
   * - Nets rerouted
     - 
     - 3,276 (goal at most 2,833, open)
   * - Power at the workload, TT
     - 98.8 mW (macros 63.3 mW)
     - 87.9 mW (macros 55.3 mW, clock 9.9 mW)
   * - Static IR drop, VDD / VSS
     - 1.20% / 1.05%
     - 1.06% / 0.93%
   * - Coverage, lines / branches
     - 99.2% / 98.3%
     - 99.3% / 98.5%
   * - Mutants caught, all / control
     - 26 of 30 / 16 of 20
     - 30 of 30 / 18 of 20
   * - DRC
     - 0 beyond stock in 141 of 703 windows
     - 0 beyond stock in 141 of 703 windows

The release 1.2 bench shortens the workload run (eco/README.rst), which the power check simulates, so the two power figures come from different activity and do not compare directly.
From the power check's instance table, the change's own cells draw 0.08 mW and the spare cells 0.19 mW.

The equivalence check left ``u_cbuf.g_bank[5].u_bank.more_free`` undecided at patience 8; an earlier partial run on another build of the change left ``g_bank[7]`` undecided the same way.
The change does not touch that register's cone, but the synthesis of the patched copy rebuilt it, and the proof between the release 1.1 structure and the new one does not end.
The row ``fxdm_eco1:equiv:registers`` was added to ``signoff/pending`` while the run was under way, after the check had reported, so this run counts the check as failed.
The rtl check of the same run compared the register with the patched RTL by random cycles and passed, and the patch script simulates the whole patched database against the new netlist.
The equivalence checker of the flow gave no verdict on the routed netlist either (exit 2), because the tree stage's gate copies and the twin gates found no partner in its reference.

Not run: ``make signoff`` from a clean checkout, which builds both releases and runs both configurations, and the release bars on release 1.2.

With that row committed, ``signoff run signoff/fxdm_eco1.toml --only equiv -j 4`` on the same build reported ``OPEN  equiv  5 of 6 items passed`` with the same undecided register, so every item that fails the whole run now stands in ``signoff/pending``.
