Whole sign-off of release 1.3
=============================

``make signoff SIGNOFF_JOBS=8 THREADS=8`` ran in a clean clone of commit 6445c38, placed beside the locked limits so that the lock was compared, with an empty build folder.
It built the layout (build ``r13``) in 11 minutes, ran the whole sign-off of ``signoff/fxdm.toml`` with ``--record`` in 2 hours 22 minutes, and then the project's own checks, 2 hours 35 minutes in all.
A CI run shared the machine for its first 23 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 535 s
   PASS  mutants      3 of 3 items passed, 3912 s
   PASS  slack        48 of 48 items passed, 4323 s
   PASS  clocks       19 of 19 items passed, 6854 s
   PASS  ir           2 of 2 items passed, 7162 s
   PASS  routing      5 of 5 items passed, 8324 s
   OPEN  goals        7 of 8 items passed, 0 s
   figures: bench_throughput_mblocks_s=3199.4 bench_lost_blocks=0 bench_latency_cycles=14
     bench_latency_spread_cycles=0 synth_cells=1.2308e+05 die_area_um2=67021 core_area_um2=64670
     cell_area_um2=20622 wire_length_um=1.0686e+06 power_mw=87.639 period_ns=0.941
     setup_slack_ns=0.072689 hold_slack_ns=0.005828 timed_endpoints=1.2779e+05 exceptions=11
     excepted_endpoints=450 max_delays_ns=3.764
   SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The one open goal is ``synth_cells``, 123,078 against 96,000, which ``signoff/pending`` lists.
Every other goal passed: power 87.64 mW (at most 100.8), hold +5.8 ps (at least +5.0), throughput, loss, latency and die area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build ``r13``
   * - Worst setup, func SS
     - +72.7 ps, ``u_cbuf.g_bank[4].u_bank.free[25]`` to ``more_free``
   * - Worst hold, func FF
     - +6.5 ps, into ``u_cbuf.g_bank[6].u_bank.u_high.u_macro/wd_in[32]``, an estimate on the typical-only macro view
   * - Worst hold, shift FF
     - +5.8 ps, ``u_xbar.x_data[17]`` to ``u_cbuf.g_bank[0].u_bank.block_data[17]``
   * - Static IR drop, VDD / VSS
     - 0.99% / 0.92%
   * - Coverage, lines / branches
     - 99.3% / 98.6%
   * - Mutants, all / control
     - 30 of 30 / 17 of 20, 91 proved equivalent, survivors 97, 105 and 109
   * - DRC
     - no marker beyond a stock block's rules in 141 of 703 windows
   * - Clock slew, TT
     - 55.3 ps at most, against 60 ps

The sign-off's own notes say that paths touching the SRAM macros, and their power and IR drop, are estimates.
The clock slew at TT rose with the tree stage's slew aim of 70 ps, and stays 4.7 ps under its limit.

Own checks and rebuild
----------------------

The own checks after the run passed: the clock report (every limit met, the same figures as ``runs/35_layout_r13.rst``), the macro path report, the slack report between domains, the four-state reset check, the divider edge check and the scan shift check of 16 chains and 23,714 flops.
The final DEF and netlist of the clean build equal those of the working build byte for byte, the SPEF differs only in its date line, and the GDS in 1,076 bytes of its structure dates.
``make handoff-reports`` in the clean clone wrote ``runs/handoff_divider_edges.rst``, ``runs/handoff_domain_slack.rst`` and ``runs/handoff_macro_paths.rst``, and ``make handoff`` on the working build passed its view check within 6.4 ps at SS and 3.5 ps at FF.
``runs/signoff.csv`` holds the recorded figures.

Not run
-------

The release bars (``--release``) were not run: with the cell target open they cannot pass.
The DRC deck drew one sample of windows, and no dynamic IR drop was analysed.

The configuration of release 1.2 was tried again for its ``tool:`` row: ``make eco1`` at commit ef02d82 rebuilt build ``eco1f``, and ``signoff run signoff/fxdm_eco1.toml --only equiv`` with sign-off 1.6d still printed ``1 of 23741 registers' next states are undecided: u_cbuf.g_bank[5].u_bank.more_free``.
