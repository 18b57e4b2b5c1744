Whole sign-off of the 1.1 layout, and the routed repair that followed
=====================================================================

``make signoff`` ran in a clean checkout of commit e86a382, beside the locked limits, at 8 threads and 3 jobs (build ``rel12``).
Its ``make final`` took about 5 minutes from an empty ``build/``; the sign-off run was stopped by mistake a minute after it started and then started again in the same checkout, where the second call found every stage built.

Two checks failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 4110 s
           fail slew/func/SS: 244 pins over; worst rebuffer362/A 0.4054 ns (at most 0.32), rebuffer381/A 0.4054 ns (at most 0.32)
           fail slew/shift/SS: 244 pins over; worst rebuffer362/A 0.4054 ns (at most 0.32), rebuffer381/A 0.4054 ns (at most 0.32)
   FAIL  slack        47 of 48 items passed, 4124 s
           fail hold/shift/FF: -0.001991 ns (at least 0), u_xbar.x_data[155]$_DFF_P_/QN to u_cbuf.g_bank[2].u_bank.block_data[19]$_DFF_P_/D; 12 of 76097 endpoints miss, by 0.007089 ns in all

The pins over the slew limit are the small inverters of the scan enable tree and the scan enable pins of flip-flops and gates behind them.
The functional constraints hold scan_en at 0, so placement and the tree stage, which time the functional mode alone, never repair its tree, and the routed repair ran no electrical repair at all; the flow's own report of the routed repair listed the same pins.
With the test enables of the gates on it, the tree that release 1.0 left behind its port buffer no longer met the limit.
The hold miss in shift mode at FF was 2.0 ps on paths from the write crossbar into a bank's block register, where the flow's routed repair, which kept no hold margin, read +0.8 ps.

The routed repair now runs ``repair_design`` with a 10% slew margin before its timing repair, with both modes' scenes loaded so that scan_en is live in shift mode, and keeps 5 ps of hold in hand (commit 5350e45).
Build ``r14`` is ``make final`` of that flow; its stages up to routing are byte for byte those of ``rel12`` (the same routed DEF), and the routed repair reported no slew violation and +5.0 ps of shift-mode hold at FF.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rel12``
     - ``r14``
   * - electrical
     - 11 of 13, 244 pins over 320 ps
     - 13 of 13
   * - slack
     - 47 of 48, hold -2.0 ps (shift, FF)
     - 48 of 48, setup +56.8 ps, hold +1.8 ps
   * - Clock report
     - every limit met
     - every limit met, the same figures (the repair leaves the clock nets alone)

The other checks of the whole run of ``rel12`` that had passed by the time of this record:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  crossings    9 of 9 items passed, 493 s
   PASS  equiv        6 of 6 items passed, 527 s
   PASS  coverage     3 of 3 items passed, 1487 s
   PASS  placement    4 of 4 items passed, 2302 s
   PASS  bench        17 of 17 items passed, 2373 s
   PASS  lvs          7 of 7 items passed, 2686 s
   PASS  rtl          7 of 7 items passed, 3209 s
   PASS  power        4 of 4 items passed, 3484 s
   PASS  grid         7 of 7 items passed, 3772 s
   PASS  parasitics   3 of 3 items passed, 4117 s
   PASS  corners      11 of 11 items passed, 4126 s
   PASS  macros       11 of 11 items passed, 4294 s
   PASS  ir           2 of 2 items passed, 4963 s
   PASS  gatesim      24 of 24 items passed, 5756 s

Power at the workload is 98.8 mW (the instance table's 65.8 mW plus 1.5 mW for each macro), against 160.1 mW for release 1.0: the macros 30.3 mW in the table against 66.3 mW, since each is clocked only when it is accessed, and the flip-flops and clock tree much less.
The static drop is 1.20% on VDD and 1.05% on VSS.

There was no time in the session for a whole run on ``r14``: the DRC check alone took more than an hour of the run of ``rel12``.
``r14`` was judged by partial runs of the checks that its routed repair can change: electrical and slack as above, and equiv (6 of 6), lvs (7 of 7), structure (7 of 7), placement (4 of 4), size (2 of 2), power (4 of 4, 98.8 mW) and ir (2 of 2, 1.20 % on VDD and 1.05 % on VSS) in a second run, whose routing, gatesim and clocks checks had not finished when the session ended.
The project's own checks on ``r14`` passed: the clock report, the slack report between domains, the reset, divider edge and scan shift checks, and the view check of ``make handoff`` (7.0 ps at SS and 3.5 ps at FF against 10 ps).
The whole run of ``rel12`` ended ``SIGNOFF FAIL fxdm (not signed off): 25 passed; failed: slack, electrical; open: goals`` after 2 hours 48 minutes, with drc (0 markers beyond a stock block's in 141 of 703 windows) and mutants (26 of 30, 16 of 20) among the passes; ``runs/signoff.csv`` holds its recorded figures.
