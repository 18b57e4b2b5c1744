Whole sign-off of release 1.4
=============================

``make signoff THREADS=8`` (8 sign-off jobs) ran in a clean clone of commit ed0eadc, placed beside the locked limits so that the lock was compared, with an empty build folder.
It built the layout (build ``r14``) in 10 minutes, ran the whole sign-off of ``signoff/fxdm.toml`` with ``--record`` in 1 hour 49 minutes, and then the project's own checks, 2 hours 2 minutes in all.
A CI run shared the machine for the first 20 minutes of the sign-off.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 354 s
   PASS  bench        17 of 17 items passed, 415 s
   PASS  gatesim      24 of 24 items passed, 2346 s
   PASS  slack        48 of 48 items passed, 3255 s
   PASS  mutants      3 of 3 items passed, 3317 s
   PASS  clocks       19 of 19 items passed, 5374 s
   PASS  ir           2 of 2 items passed, 5676 s
   PASS  routing      5 of 5 items passed, 6521 s
   OPEN  goals        7 of 8 items passed, 0 s
   figures: bench_throughput_mblocks_s=3199.4 bench_lost_blocks=0 bench_latency_cycles=14
     bench_latency_spread_cycles=0 synth_cells=1.2363e+05 die_area_um2=67021 core_area_um2=64670
     cell_area_um2=20533 wire_length_um=1.1054e+06 power_mw=88.081 period_ns=0.941
     setup_slack_ns=0.084934 hold_slack_ns=0.006271 timed_endpoints=1.2958e+05 exceptions=11
     excepted_endpoints=450 max_delays_ns=3.764
   SIGNOFF OPEN fxdm (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The one open goal is ``synth_cells``, 123,634 against 96,000, which ``signoff/pending`` lists.
Every other goal passed: power 88.08 mW (at most 100.8), hold +6.3 ps (at least +5.0), throughput, loss, latency and die area.
The pending row's text still gave the release 1.3 count during the run, and was brought up to 123,634 afterwards, with its key unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build ``r13``
     - Build ``r14``
   * - Worst setup, func SS
     - +72.7 ps, ``u_cbuf.g_bank[4].u_bank.free[25]`` to ``more_free``
     - +84.9 ps, the same path
   * - Worst hold, func FF
     - +6.5 ps, into a macro write data pin, an estimate
     - +6.3 ps, ``u_cbuf.g_client[4].queue[201]`` to the scan input of ``queue[284]``
   * - Worst hold, shift FF
     - +5.8 ps, ``u_xbar.x_data[17]`` to ``u_cbuf.g_bank[0].u_bank.block_data[17]``
     - +6.3 ps, the same path as in func
   * - Static IR drop, VDD / VSS
     - 0.99% / 0.92%
     - 0.99% / 0.88%
   * - Coverage, lines / branches
     - 99.3% / 98.6%
     - 99.3% (1,591 of 1,602) / 98.6% (552 of 560)
   * - Mutants, all / control
     - 30 of 30 / 17 of 20, 91 proved equivalent, survivors 97, 105 and 109
     - 30 of 30 / 18 of 20, 91 proved equivalent, survivors 97 and 107
   * - DRC
     - no marker beyond a stock block's rules in 141 of 703 windows
     - the same, 81,054 markers in 14 stock rules not judged
   * - Clock slew, TT
     - 55.3 ps at most, against 60 ps
     - 57.3 ps at most, at ``u_ohlock0.cal_b[59]``
   * - Port registers from their mean, clk_core func SS
     - 18.6 ps
     - 16.0 ps (the sign-off's figure; the clock report reads 15.9 ps)

The mutants were drawn from the release 1.4 RTL, so their numbers differ from those of build ``r13``.
This run's survivor 97 is the deskew change of that number in the design review, and its 107 is the change of the review's row 109 (``!empty_after`` stuck at 1 in ``chunk_linked`` of bank 7), which ``tests/unit/run_cbuf_cases.sh`` catches in its case list restart.
No mutant of the calendar tables or the deinterleaver survived.

The bench's twelve runs took 61 s in the sign-off, against 40 s for release 1.3, and its note says that above 40 s the gate-level simulation and the mutant check get slow.
They took 2,346 s and 3,317 s of the run here, within the time that the previous whole run needed for them.
The sign-off's own notes say that paths touching the SRAM macros, and their power and IR drop, are estimates.

Own checks and rebuild
----------------------

The own checks after the run passed: the clock report (every limit met, the same figures as ``runs/38_layout_r14.rst``), the macro path report, the slack report between domains, the four-state reset check, the divider edge check and the scan shift check of 16 chains and 24,033 flops.
The final DEF and netlist of the clean build equal those of the working build byte for byte, and the SPEF differs only in its date line.
``make handoff-reports`` on the working build wrote ``runs/handoff_divider_edges.rst``, ``runs/handoff_domain_slack.rst`` and ``runs/handoff_macro_paths.rst``, and ``make handoff`` passed its view check within 8.1 ps at SS and 4.1 ps at FF.
``runs/signoff.csv`` holds the recorded figures.

Not run
-------

The release bars (``--release``) were not run: with the cell target open they cannot pass.
The DRC deck drew one sample of windows, and no dynamic IR drop was analysed.
The ``tool:`` row of the release 1.2 configuration was tried again: on build ``eco1f`` as ``make eco1`` had rebuilt it at commit ef02d82, ``signoff run signoff/fxdm_eco1.toml -j 4 --only equiv`` with sign-off 1.6d took 2 minutes 37 seconds and still printed ``1 of 23741 registers' next states are undecided: u_cbuf.g_bank[5].u_bank.more_free``, so the row stays.
