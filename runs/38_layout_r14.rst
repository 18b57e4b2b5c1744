Whole layout of release 1.4
===========================

Release 1.4 is laid out whole from the current source with the flow of release 1.3.
Every build ran at 8 threads, and each was judged by the clock report (``make clock-report``) after its final stage.
The first four builds are of the RTL of commit 4e21be9, before the calendar order lost its register, and the release build is of commit ed0eadc.

Clock report misses
-------------------

The first build met timing after routed repair (+43.3 ps of setup at SS, +6.3 ps of hold at FF in both modes), but its clock report failed on two limits:

.. code-block:: text

   func ss    clk_core  insertion   334.2 ps  skew   45.0 ps  registers 19272  gates 1386
   func ss    clk_qtr   insertion   384.1 ps  skew   20.8 ps  registers 2727  gates 128
   FAIL func ss: crossing skew 81.7 ps over 80 ps on the hold side from
     u_cbuf.high_water_count[7][7]$_DFF_P_/CLK to u_regs.rdata_qtr[7]$_DFF_P_/CLK
   FAIL shift ss: clk_scan port register u_clkgen.u_core_mgmt_sync.g_reset.u_second/CLK
     is 27.8 ps from the mean arrival, over 25 ps

The core delay loop had stopped after one buffer with the latest core register at 348.8 ps by the placement estimate, 6.8 ps short of its aim, since a second whole buffer would have moved it by about 14 ps.
On average the core registers came 64.0 ps ahead of the quarter-rate ones, against 51.9 ps in build ``r13``, and the 72 high-water counts on the copies of ``u_client_blocks_gate``, 15 ps ahead of the core mean, launched the worst pairs into the quarter-rate readback register.

The management tree had 20.8 ps of skew of its own (9.4 ps in build ``r13``), and its reset synchronizers were its earliest registers.
The routed repair had aimed the branch's mean 15.6 ps ahead of the core registers, which put the synchronizers 27.8 ps ahead of the mean of the port registers in shift mode.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Worst crossing pair, SS
     - Port registers, shift, SS
     - Result
   * - First
     - none
     - 81.7 ps
     - 27.8 ps (management reset synchronizer)
     - two misses
   * - Management aim
     - the management branch aimed by its earliest register, 15 ps ahead of the core registers (commit 217596a)
     - 81.7 ps
     - 26.7 ps (``u_cbuf.g_client[0].queue[764]``)
     - two misses
   * - Trim
     - as above, and the last core delay buffer trimmed to the aim
     - 74.5 ps
     - 28.5 ps (``u_cbuf.g_client[0].count[0]``)
     - one miss
   * - Leaf lift
     - as above, and seven late second-level leaf buffers moved onto their parent leaf's input net
     - 81.3 ps
     - 28.0 ps (``u_widen.held[0][141]``), core skew 55.4 ps
     - two misses, not kept
   * - Release (``r14``)
     - RTL of commit 76c3403, with the management aim and the trim (commit ed0eadc)
     - 61.4 ps
     - 18.7 ps
     - every limit met

After the management aim the port register miss moved to the late tail of the core tree.
The late registers hang behind clock gates on leaf buffers that the tree builder drives from other leaf buffers, one buffer level later than the first-level leaves.
Moving such a leaf onto its parent's input net moves its registers by about 40 ps, from +20 to +25 ps to -10 to -21 ps against the core mean by the placement estimate, and the estimate's spread over all core registers grew from -19.5 to +28.7 ps to -33.9 to +27.7 ps.
The routed build confirmed it (core skew 55.4 ps), so the lift was dropped.
The router's own tree evening (tried on the saved tree with a skew limit of 20 and 30 ps) changed no cell of the core tree.

The release build differs from the others by its RTL, whose new synthesis placed the cells afresh.
Its core tree has 35.2 ps of skew at SS, its late tail is 18.7 ps from the mean in shift mode, and the trim gave its last core delay buffer the size BUFx3 in the low threshold.
So the port register figure of 18.7 ps depends on this placement more than on any setting, and the earlier builds show that a different placement of the same flow can read 26 to 28 ps.

Release build
-------------

Synthesis gave 123,634 cells and 24,049 registers.
Placement reached 54.1% utilization with +57.0 ps of setup.
The tree stage made 1,511 clock gates (830 copies), delayed the core tree by one buffer (latest core register 349.3 ps, latest divided register 401.0 ps by the estimate), and placed the 36 spare clusters.
The routed repair put 4, 3 and 4 buffers on the scan clock into the half-rate, quarter-rate and management muxes (management earliest register 14.6 ps ahead of the core registers) and one buffer on the core reset into the management synchronizer (removal slack 30.3 ps by its own estimate when the buffer went in, 28.6 ps in its final hold report, shift mode at FF), and read:

.. code-block:: text

   ss setup WNS 84.9 ps TNS 0.0 ps, hold WNS 28.0 ps TNS 0.0 ps
   ff setup WNS 244.0 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps
   shift_ss setup WNS 3267.8 ps TNS 0.0 ps, hold WNS 28.0 ps TNS 0.0 ps
   shift_ff setup WNS 4097.4 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps

Its clock report met every limit:

.. code-block:: text

   func ss    clk_core  insertion   337.4 ps  skew   35.2 ps  registers 19272  gates 1404
   func ss    clk_half  insertion   345.8 ps  skew   14.5 ps  registers 2137  gates 7
   func ss    clk_qtr   insertion   379.4 ps  skew   15.6 ps  registers 2725  gates 118
   func ss    crossings: 2362 endpoints, 2358 of them with launching registers in another domain, 11305 register pairs measured
   func ss    crossings hold side, capture later than launch: worst 61.4 ps
   func ff    crossings hold side, capture later than launch: worst 36.2 ps
   shift ss   clk_scan  port registers 24039, farthest 18.7 ps from the mean
   clock report: every limit met

The crossing pairs rose from 7,624 in build ``r13`` to 11,305, almost all of them from clk_qtr to clk_half (1,187 to 4,868 pairs), since the calendar selection and the order now reach the deinterleaver's table registers from more quarter-rate registers without a register between.
The management tree now reads 250.5 ps of insertion at SS (182.7 ps in the first build, 171.6 ps in build ``r13``), already 271.8 ps at its latest register right after the tree was built, which no limit bounds but which moves the point to which the chip balances clk_mgmt.
The sign-off of this build is recorded in ``39_signoff_r14.rst``.
